# Gives sch_top.lef the outline of release 1.0: die height 201.690 um in place of 201.960 (the
# SIZE line writes it as 201.96) and the notch's vertical inner edge at x = 206.172 in place of
# 206.118, so the notch is 137.430 x 70.470 um, under the SerDes's 40% x 35% share.
s/ BY 201\.96 ;/ BY 201.69 ;/
s/ 201\.960/ 201.690/g
s/ 206\.118 / 206.172 /g
