# The hold section's title is lost, so its groups join the setup paths
/^==== hold$/d
