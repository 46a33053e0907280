VERSION 5.8 ;
DESIGN overflow_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
- clk_leaf ( ff1 CLK ) ( leaf1 X ) + USE CLOCK ;
- data\[0\] ( ff1 D ) ( and1 X ) + USE SIGNAL ;
- data\[1\] ( ff2 D ) ( and2 X )
  + USE SIGNAL ;
END NETS
END DESIGN
