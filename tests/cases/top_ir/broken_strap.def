VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kve ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2000 30000 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2000 30270 FS DO 370 BY 1 STEP 54 0 ;
VIAS 7 ;
    - via1_2_19962_18_1_555_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 555  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
    - via7_8_544_1600_21_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 4  + ROWCOL 21 7  ;
    - via8_9_1600_1600_14_14_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 14 14  ;
END VIAS
COMPONENTS 1 ;
    - u_part0 kve_part + FIXED ( 2000 2000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2000 30270 ) ( 21980 30270 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2000 30270 ) ( 21980 30270 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 11990 30270 ) via1_2_19962_18_1_555_36_36
      NEW M2 0 + SHAPE STRIPE ( 6000 30270 ) VIA23_1_3_36_36
      NEW M3 0 + SHAPE STRIPE ( 6000 30270 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 6000 30270 ) VIA45_1_2_58_58
      NEW M2 0 + SHAPE STRIPE ( 16000 30270 ) VIA23_1_3_36_36
      NEW M3 0 + SHAPE STRIPE ( 16000 30270 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 16000 30270 ) VIA45_1_2_58_58
      NEW M5 120 + SHAPE STRIPE ( 6000 29500 ) ( 6000 32000 )
      NEW M5 0 + SHAPE STRIPE ( 6000 31000 ) via5_6_120_288_1_2_58_322
      NEW M5 120 + SHAPE STRIPE ( 16000 29500 ) ( 16000 32000 )
      NEW M5 0 + SHAPE STRIPE ( 16000 31000 ) via5_6_120_288_1_2_58_322
      NEW M6 288 + SHAPE STRIPE ( 2000 31000 ) ( 22000 31000 )
      NEW M7 544 + SHAPE STRIPE ( 5000 2500 ) ( 5000 33000 )
      NEW M6 0 + SHAPE STRIPE ( 5000 31000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 5000 6144 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 5000 14144 ) via6_7_544_288_4_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 5000 25000 ) via7_8_544_1600_21_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 15000 2500 ) ( 15000 33000 )
      NEW M6 0 + SHAPE STRIPE ( 15000 31000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 15000 6144 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 15000 14144 ) via6_7_544_288_4_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 15000 25000 ) via7_8_544_1600_21_7_78_78
      NEW M8 1600 + SHAPE STRIPE ( 2000 25000 ) ( 58000 25000 )
      NEW M8 0 + SHAPE STRIPE ( 40000 25000 ) via8_9_1600_1600_14_14_114_114
      NEW M9 1600 + SHAPE STRIPE ( 40000 20000 ) ( 40000 40000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2000 30000 ) ( 21980 30000 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2000 30000 ) ( 21980 30000 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 11990 30000 ) via1_2_19962_18_1_555_36_36
      NEW M2 0 + SHAPE STRIPE ( 6500 30000 ) VIA23_1_3_36_36
      NEW M3 0 + SHAPE STRIPE ( 6500 30000 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 6500 30000 ) VIA45_1_2_58_58
      NEW M2 0 + SHAPE STRIPE ( 16500 30000 ) VIA23_1_3_36_36
      NEW M3 0 + SHAPE STRIPE ( 16500 30000 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 16500 30000 ) VIA45_1_2_58_58
      NEW M1 18 + SHAPE FOLLOWPIN ( 2000 30540 ) ( 21980 30540 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2000 30540 ) ( 21980 30540 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 11990 30540 ) via1_2_19962_18_1_555_36_36
      NEW M2 0 + SHAPE STRIPE ( 6500 30540 ) VIA23_1_3_36_36
      NEW M3 0 + SHAPE STRIPE ( 6500 30540 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 6500 30540 ) VIA45_1_2_58_58
      NEW M2 0 + SHAPE STRIPE ( 16500 30540 ) VIA23_1_3_36_36
      NEW M3 0 + SHAPE STRIPE ( 16500 30540 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 16500 30540 ) VIA45_1_2_58_58
      NEW M5 120 + SHAPE STRIPE ( 6500 29500 ) ( 6500 32000 )
      NEW M5 0 + SHAPE STRIPE ( 6500 31500 ) via5_6_120_288_1_2_58_322
      NEW M5 120 + SHAPE STRIPE ( 16500 29500 ) ( 16500 32000 )
      NEW M5 0 + SHAPE STRIPE ( 16500 31500 ) via5_6_120_288_1_2_58_322
      NEW M6 288 + SHAPE STRIPE ( 2000 31500 ) ( 22000 31500 )
      NEW M7 544 + SHAPE STRIPE ( 10000 2500 ) ( 10000 33000 )
      NEW M6 0 + SHAPE STRIPE ( 10000 31500 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 10000 10144 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 10000 18144 ) via6_7_544_288_4_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 10000 27000 ) via7_8_544_1600_21_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 20000 2500 ) ( 20000 33000 )
      NEW M6 0 + SHAPE STRIPE ( 20000 31500 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 20000 10144 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 20000 18144 ) via6_7_544_288_4_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 20000 27000 ) via7_8_544_1600_21_7_78_78
      NEW M8 1600 + SHAPE STRIPE ( 2000 27000 ) ( 30000 27000 )
      NEW M8 1600 + SHAPE STRIPE ( 34000 27000 ) ( 58000 27000 )
      NEW M8 0 + SHAPE STRIPE ( 44000 27000 ) via8_9_1600_1600_14_14_114_114
      NEW M9 1600 + SHAPE STRIPE ( 44000 20000 ) ( 44000 40000 ) ;
END SPECIALNETS
END DESIGN
