# CLOCK WIRE MODEL
# The platform estimates clock wires at about 51 ohm/um, while the clock routes on M4 to M6
# and M5 has about 19. With the platform's figure, run tile-route-1 read 166 ps of skew at
# placement parasitics and inserted 2,951 hold buffers against it. The tree is built and
# repaired with M5's resistance and capacitance per unit length instead.
set_wire_rc -clock -layer M5
