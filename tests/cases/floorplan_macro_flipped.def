VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN moraine_fmt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3697440 945000 ) ;
ROW ROW_0 CoreSite 432480 11340 N DO 330 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 473040 N DO 7661 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 796800 926100 N DO 1123 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 796800 929880 FS DO 1123 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_desc.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 814880 ) N ;
    - g_bank\[0\].u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1333920 742320 ) N ;
    - g_bank\[1\].u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2118400 742320 ) N ;
    - g_bank\[2\].u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2902880 742320 ) N ;
    - u_ebw.u_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_ebr.u_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 591310 11340 ) FS ;
    - g_bank\[3\].u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1011260 11340 ) FS ;
    - g_bank\[4\].u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1795740 11340 ) N ;
    - g_bank\[5\].u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2580220 11340 ) FS ;
END COMPONENTS
BLOCKAGES 9 ;
    - PLACEMENT + COMPONENT u_desc.u_macro RECT ( 10080 802880 ) ( 794560 814880 ) ;
    - PLACEMENT + COMPONENT g_bank\[0\].u_bank.u_macro RECT ( 1333920 730320 ) ( 2118400 742320 ) ;
    - PLACEMENT + COMPONENT g_bank\[1\].u_bank.u_macro RECT ( 2118400 730320 ) ( 2902880 742320 ) ;
    - PLACEMENT + COMPONENT g_bank\[2\].u_bank.u_macro RECT ( 2902880 730320 ) ( 3687360 742320 ) ;
    - PLACEMENT + COMPONENT u_ebw.u_sram.u_macro RECT ( 10080 148310 ) ( 430030 160310 ) ;
    - PLACEMENT + COMPONENT u_ebr.u_sram.u_macro RECT ( 591310 148310 ) ( 1011260 160310 ) ;
    - PLACEMENT + COMPONENT g_bank\[3\].u_bank.u_macro RECT ( 1011260 202680 ) ( 1795740 214680 ) ;
    - PLACEMENT + COMPONENT g_bank\[4\].u_bank.u_macro RECT ( 1795740 202680 ) ( 2580220 214680 ) ;
    - PLACEMENT + COMPONENT g_bank\[5\].u_bank.u_macro RECT ( 2580220 202680 ) ( 3364700 214680 ) ;
END BLOCKAGES
END DESIGN
