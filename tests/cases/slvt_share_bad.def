VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;

COMPONENTS 27 ;
    - inverter_0 INVx1_ASAP7_75t_SL ;
    - inverter_1 INVx1_ASAP7_75t_SL ;
    - inverter_2 INVx1_ASAP7_75t_SL ;
    - buffer_0 BUFx2_ASAP7_75t_R ;
    - buffer_1 BUFx2_ASAP7_75t_R ;
    - gate_0 AND2x2_ASAP7_75t_L ;
    - tie_0 TIEHIx1_ASAP7_75t_R ;
    - filler_0 FILLER_ASAP7_75t_R ;
    - filler_1 FILLER_ASAP7_75t_R ;
    - filler_2 FILLER_ASAP7_75t_R ;
    - filler_3 FILLER_ASAP7_75t_R ;
    - filler_4 FILLER_ASAP7_75t_R ;
    - filler_5 FILLER_ASAP7_75t_R ;
    - filler_6 FILLER_ASAP7_75t_R ;
    - filler_7 FILLER_ASAP7_75t_R ;
    - filler_8 FILLER_ASAP7_75t_R ;
    - filler_9 FILLER_ASAP7_75t_R ;
    - decap_0 DECAPx1_ASAP7_75t_R ;
    - decap_1 DECAPx1_ASAP7_75t_R ;
    - decap_2 DECAPx1_ASAP7_75t_R ;
    - decap_3 DECAPx1_ASAP7_75t_R ;
    - decap_4 DECAPx1_ASAP7_75t_R ;
    - decap_5 DECAPx1_ASAP7_75t_R ;
    - tap_0 TAPCELL_ASAP7_75t_R ;
    - tap_1 TAPCELL_ASAP7_75t_R ;
    - tap_2 TAPCELL_ASAP7_75t_R ;
    - tap_3 TAPCELL_ASAP7_75t_R ;
END COMPONENTS

END DESIGN
