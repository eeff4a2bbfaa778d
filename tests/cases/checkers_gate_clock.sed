# the clock gate's cell fed the inverted clock
s/^    \.CLK  (clk),$/    .CLK  (!clk),/
