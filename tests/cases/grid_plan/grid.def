VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kve ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
VIAS 1 ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
END VIAS
COMPONENTS 1 ;
    - u_part0 kve_part + FIXED ( 4000 2160 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 4304 15160 ) ( 4304 37840 )
      NEW M7 544 + SHAPE STRIPE ( 15104 15160 ) ( 15104 37840 )
      NEW M7 544 + SHAPE STRIPE ( 25904 2160 ) ( 25904 37840 )
      NEW M7 544 + SHAPE STRIPE ( 36704 2160 ) ( 36704 37840 )
      NEW M7 544 + SHAPE STRIPE ( 47504 2160 ) ( 47504 37840 )
      NEW M8 2000 + SHAPE STRIPE ( 2160 7360 ) ( 57840 7360 )
      NEW M8 2000 + SHAPE STRIPE ( 2160 15760 ) ( 57840 15760 )
      NEW M8 2000 + SHAPE STRIPE ( 2160 24160 ) ( 57840 24160 )
      NEW M8 2000 + SHAPE STRIPE ( 2160 32560 ) ( 57840 32560 )
      NEW M7 544 + SHAPE STRIPE ( 9704 2160 ) ( 9704 9681 )
      NEW M7 544 + SHAPE STRIPE ( 15104 2160 ) ( 15104 9681 )
      NEW M7 544 + SHAPE STRIPE ( 20504 2160 ) ( 20504 9681 )
      NEW M6 0 + SHAPE STRIPE ( 9704 4137 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 9704 9537 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 15104 4137 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 15104 9537 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 20504 4137 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 20504 9537 ) via6_7_544_288_4_7_78_78 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 3160 2160 ) ( 3160 37840 )
      NEW M7 544 + SHAPE STRIPE ( 13960 15160 ) ( 13960 37840 )
      NEW M7 544 + SHAPE STRIPE ( 24760 2160 ) ( 24760 37840 )
      NEW M7 544 + SHAPE STRIPE ( 35560 2160 ) ( 35560 37840 )
      NEW M7 544 + SHAPE STRIPE ( 46360 2160 ) ( 46360 37840 )
      NEW M7 544 + SHAPE STRIPE ( 57160 2160 ) ( 57160 37840 )
      NEW M8 2000 + SHAPE STRIPE ( 2160 3160 ) ( 57840 3160 )
      NEW M8 2000 + SHAPE STRIPE ( 2160 11560 ) ( 57840 11560 )
      NEW M8 2000 + SHAPE STRIPE ( 2160 19960 ) ( 57840 19960 )
      NEW M8 2000 + SHAPE STRIPE ( 2160 28360 ) ( 57840 28360 )
      NEW M8 2000 + SHAPE STRIPE ( 2160 36760 ) ( 57840 36760 )
      NEW M7 544 + SHAPE STRIPE ( 8560 2160 ) ( 8560 9297 )
      NEW M7 544 + SHAPE STRIPE ( 13960 2160 ) ( 13960 9297 )
      NEW M7 544 + SHAPE STRIPE ( 19360 2160 ) ( 19360 9297 )
      NEW M6 0 + SHAPE STRIPE ( 8560 3753 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 8560 9153 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 13960 3753 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 13960 9153 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 19360 3753 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 19360 9153 ) via6_7_544_288_4_7_78_78 ;
END SPECIALNETS
END DESIGN
