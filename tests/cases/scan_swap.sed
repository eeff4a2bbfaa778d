# deliberate test bug: shift input and data input exchanged on one register of the partition
/ \\bin_q\[1\]\$_DFF_P_ /,/;$/ {
    s/\.SCD(/.SWAPPED(/
    s/\.D(/.SCD(/
    s/\.SWAPPED(/.D(/
}
