# One clock buffer of another size in a copy of the partition's netlist with
# physical-only cells, which the flat run would then read
0,/^ sg13g2_buf_1 clkbuf_/s/^ sg13g2_buf_1 clkbuf_/ sg13g2_buf_2 clkbuf_/
