# ============================================================================
# run_names.py : repository-relative file names for run records
# ============================================================================

import os

REPOSITORY = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))


def record_name(path, build=None):
    """Name of a file as a run record gives it.

    A file in the build folder (BUILD_DIR, or the folder given) is named
    build/ and its path there, a file of the repository by its path in the
    repository, and any other file by its base name, so that no record
    names a clone or a build folder by where it lies.
    """
    absolute = os.path.realpath(path)
    build = build or os.environ.get("BUILD_DIR")
    if build:
        folder = os.path.realpath(build)
        if absolute.startswith(folder + os.sep):
            return "build/" + os.path.relpath(absolute, folder)
    if absolute.startswith(REPOSITORY + os.sep):
        return os.path.relpath(absolute, REPOSITORY)
    return os.path.basename(absolute)
