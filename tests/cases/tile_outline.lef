# The signed-off tile's outline (run tile-route-10), from which the top's geometry follows.
VERSION 5.8 ;
MACRO sch_tile
  SIZE 86.795 BY 58.586 ;
END sch_tile
END LIBRARY
