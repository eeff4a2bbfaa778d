# deliberate test bug: a spare buffer and delay cell moved from their tie net onto a design net
s/^\( *- \)spare_00_low_5 /\1spare_00_wired /
