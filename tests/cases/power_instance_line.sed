# the first row of the power table with its tabs turned into spaces
2s/\t/ /g
