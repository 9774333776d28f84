# Chip abstract height with a leading 1, far above the die's
/^  SIZE /s/ BY \([0-9.]*\) ;/ BY 1\1 ;/
