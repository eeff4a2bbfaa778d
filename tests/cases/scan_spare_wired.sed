# deliberate test bug: a spare register wired into the design, on no scan chain
/ spare_00_sdfrbpq_1_0 (/,/;$/ s/\.SCE(spare_00_low_0));/.SCE(spare_00_low_0),\n    .Q(spare_00_low_1));/
