# The worst VSS drop is no longer a number
s/^\(rail  VSS .* worst \)[0-9.]*/\1n\/a/
