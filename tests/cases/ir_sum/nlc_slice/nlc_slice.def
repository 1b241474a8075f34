# ----------------------------------------------------------------
# nlc_slice.def
# Slice feed points on the test partitions' pins
# ----------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nlc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 20000 ) ;
VIAS 1 ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
END VIAS
COMPONENTS 2 ;
    - u_lane0 nlc_lane + FIXED ( 10000 2000 ) N ;
    - u_window nlc_window + FIXED ( 34000 2000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 12700 0 ) ( 12700 20000 )
      NEW M7 544 + SHAPE STRIPE ( 18100 0 ) ( 18100 20000 )
      NEW M7 544 + SHAPE STRIPE ( 23500 0 ) ( 23500 20000 )
      NEW M7 544 + SHAPE STRIPE ( 28900 0 ) ( 28900 20000 )
      NEW M7 544 + SHAPE STRIPE ( 36700 0 ) ( 36700 20000 )
      NEW M7 544 + SHAPE STRIPE ( 42100 0 ) ( 42100 20000 )
      NEW M6 0 + SHAPE STRIPE ( 12700 4970 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 18100 4970 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 23500 4970 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 28900 4970 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 12700 10370 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 18100 10370 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 23500 10370 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 28900 10370 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 12700 15770 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 18100 15770 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 23500 15770 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 28900 15770 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 36700 4970 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 42100 4970 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 36700 10370 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 42100 10370 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 36700 15770 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 42100 15770 ) via6_7_544_288_4_7_78_78 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 13468 0 ) ( 13468 20000 )
      NEW M7 544 + SHAPE STRIPE ( 18868 0 ) ( 18868 20000 )
      NEW M7 544 + SHAPE STRIPE ( 24268 0 ) ( 24268 20000 )
      NEW M7 544 + SHAPE STRIPE ( 29668 0 ) ( 29668 20000 )
      NEW M7 544 + SHAPE STRIPE ( 37468 0 ) ( 37468 20000 )
      NEW M7 544 + SHAPE STRIPE ( 42868 0 ) ( 42868 20000 )
      NEW M6 0 + SHAPE STRIPE ( 13468 5354 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 18868 5354 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 24268 5354 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 29668 5354 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 13468 10754 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 18868 10754 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 24268 10754 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 29668 10754 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 13468 16154 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 18868 16154 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 24268 16154 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 29668 16154 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 37468 5354 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 42868 5354 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 37468 10754 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 42868 10754 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 37468 16154 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 42868 16154 ) via6_7_544_288_4_7_78_78 ;
END SPECIALNETS
END DESIGN
