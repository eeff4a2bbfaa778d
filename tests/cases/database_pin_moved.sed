# The partition's sample strobe pin moved to TopMetal2 in a copy of its final DEF
/^ *- smp_valid + NET/,/;/s/+ LAYER [A-Za-z0-9]* /+ LAYER TopMetal2 /
