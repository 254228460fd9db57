# ============================================================================
# short_mix.def : a spare cluster one NAND2 short, far from the east end
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN short_mix ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 38 ;
    - spare_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - spare_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 2000 270 ) FS ;
    - spare_0_2 NAND2x1_ASAP7_75t_R + PLACED ( 2000 540 ) N ;
    - spare_0_3 NAND2x1_ASAP7_75t_R + PLACED ( 2000 810 ) FS ;
    - spare_0_4 NAND2x1_ASAP7_75t_R + PLACED ( 2540 0 ) N ;
    - spare_0_5 NOR2x1_ASAP7_75t_R + PLACED ( 2540 270 ) FS ;
    - spare_0_6 NOR2x1_ASAP7_75t_R + PLACED ( 2540 540 ) N ;
    - spare_0_7 NOR2x1_ASAP7_75t_R + PLACED ( 2540 810 ) FS ;
    - spare_0_8 NOR2x1_ASAP7_75t_R + PLACED ( 3080 0 ) N ;
    - spare_0_9 AOI22x1_ASAP7_75t_R + PLACED ( 3080 270 ) FS ;
    - spare_0_10 AOI22x1_ASAP7_75t_R + PLACED ( 3080 540 ) N ;
    - spare_0_11 OAI22x1_ASAP7_75t_R + PLACED ( 3080 810 ) FS ;
    - spare_0_12 OAI22x1_ASAP7_75t_R + PLACED ( 3620 0 ) N ;
    - spare_0_13 AO22x1_ASAP7_75t_R + PLACED ( 3620 270 ) FS ;
    - spare_0_14 AO22x1_ASAP7_75t_R + PLACED ( 3620 540 ) N ;
    - spare_0_15 XNOR2x1_ASAP7_75t_R + PLACED ( 3620 810 ) FS ;
    - spare_0_16 XNOR2x1_ASAP7_75t_R + PLACED ( 4160 0 ) N ;
    - spare_0_17 AND3x1_ASAP7_75t_R + PLACED ( 4160 270 ) FS ;
    - spare_0_18 AND3x1_ASAP7_75t_R + PLACED ( 4160 540 ) N ;
    - spare_0_19 INVx2_ASAP7_75t_R + PLACED ( 4160 810 ) FS ;
    - spare_0_20 INVx2_ASAP7_75t_R + PLACED ( 4700 0 ) N ;
    - spare_0_21 INVx2_ASAP7_75t_R + PLACED ( 4700 270 ) FS ;
    - spare_0_22 INVx2_ASAP7_75t_R + PLACED ( 4700 540 ) N ;
    - spare_0_23 BUFx4_ASAP7_75t_R + PLACED ( 4700 810 ) FS ;
    - spare_0_24 BUFx4_ASAP7_75t_R + PLACED ( 5240 0 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 5780 0 ) N ;
    - logic_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 540 ) N ;
    - logic_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 21500 540 ) N ;
    - logic_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 23000 540 ) N ;
    - logic_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 24500 540 ) N ;
    - logic_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 26000 540 ) N ;
    - logic_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 27500 540 ) N ;
    - logic_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 29000 540 ) N ;
    - logic_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 30500 540 ) N ;
    - logic_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 32000 540 ) N ;
    - logic_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 33500 540 ) N ;
    - logic_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 35000 540 ) N ;
    - logic_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 36500 540 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
