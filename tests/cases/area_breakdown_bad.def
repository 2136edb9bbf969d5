VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_breakdown_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 CoreSite 2880 3780 N DO 70 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2880 7560 FS DO 70 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - _00001_ sg13g2_nand2_1 + PLACED ( 4800 3780 ) N ;
    - _00002_ sg13g2_nand2_9 + PLACED ( 9600 3780 ) N ;
    - state_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 4800 7560 ) FS ;
END COMPONENTS
NETS 2 ;
    - _00003_ ( _00001_ Y ) ( _00002_ A ) + USE SIGNAL ;
    - state_q ( state_q$_DFF_PN0_ Q ) ( _00001_ A ) ( _00001_ B ) + USE SIGNAL ;
END NETS
END DESIGN
