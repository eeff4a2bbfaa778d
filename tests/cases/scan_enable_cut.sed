# deliberate test bug: shift enable of one register of the partition tied low
/ \\bin_q\[2\]\$_DFF_P_ /,/;$/ s/\.SCE([^)]*)/.SCE(1'b0)/
