VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2634240 1882440 ) ;
COMPONENTS 8 ;
    - background/macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 15360 1746360 ) N ;
    - history0/macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 15360 15120 ) FS ;
    - history1/macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1834080 15120 ) FS ;
    - history2/macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 15360 298620 ) W ;
    - history3/macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1834080 298620 ) N ;
    - history4/macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 15360 510300 ) FS ;
    - power_map/macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1834080 1674540 ) N ;
    - workspace/macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1834080 510300 ) FS ;
END COMPONENTS
END DESIGN
