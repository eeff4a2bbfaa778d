# every tenth row of the power table left out
0~10d
