VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tignish_spe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 259416 174960 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4724 BY 1 STEP 54 0 ;
ROW ROW_631_7 asap7sc7p5t 255960 172530 FS DO 24 BY 1 STEP 54 0 ;

COMPONENTS 191 ;
    - g_hist_hi.u_hist_set0_hi.u_macro fakeram7_256x256 + FIXED ( 172454 88800 ) FN ;
    - g_hist_hi.u_hist_set1_hi.u_macro fakeram7_256x256 + FIXED ( 220704 88800 ) N ;
    - u_hist_set0_lo.u_macro fakeram7_256x256 + FIXED ( 88954 88800 ) FN ;
    - u_hist_set1_lo.u_macro fakeram7_256x256 + FIXED ( 137204 88800 ) N ;
    - u_state_bank0.u_macro fakeram7_256x256 + FIXED ( 5454 88800 ) FN ;
    - u_state_bank1.u_macro fakeram7_256x256 + FIXED ( 53704 88800 ) N ;
    - _049520_ AND2x2_ASAP7_75t_R + PLACED ( 130572 83700 ) FN ;
    - _049839_ AND2x2_ASAP7_75t_R + PLACED ( 124902 90990 ) S ;
    - _050078_ AND2x2_ASAP7_75t_R + PLACED ( 125064 128250 ) S ;
    - _050270_ NOR2x1_ASAP7_75t_L + PLACED ( 124848 160650 ) S ;
    - _050537_ FAx1_ASAP7_75t_L + PLACED ( 132894 44820 ) N ;
    - _050872_ INVx1_ASAP7_75t_L + PLACED ( 192834 86400 ) N ;
    - _050881_ AND2x2_ASAP7_75t_R + PLACED ( 193482 85320 ) N ;
    - _050986_ AND2x2_ASAP7_75t_R + PLACED ( 214272 115560 ) FN ;
    - _051185_ AND2x2_ASAP7_75t_R + PLACED ( 213408 145530 ) S ;
    - _051312_ AO32x2_ASAP7_75t_R + PLACED ( 256122 160920 ) N ;
    - _051546_ NOR2x1_ASAP7_75t_L + PLACED ( 134352 94230 ) FS ;
    - _051606_ AND2x2_ASAP7_75t_R + PLACED ( 134730 136890 ) FS ;
    - _051659_ NOR2x1_ASAP7_75t_R + PLACED ( 134730 164160 ) N ;
    - _051820_ NOR2x1_ASAP7_75t_L + PLACED ( 218268 130950 ) FS ;
    - _051875_ AND2x2_ASAP7_75t_R + PLACED ( 218268 152550 ) FS ;
    - _051934_ INVx1_ASAP7_75t_R + PLACED ( 3132 165510 ) S ;
    - _053693_ AO32x1_ASAP7_75t_R + PLACED ( 161568 65610 ) S ;
    - _060235_ INVx1_ASAP7_75t_R + PLACED ( 65610 85860 ) FN ;
    - _066313_ NAND2x1_ASAP7_75t_R + PLACED ( 97470 65610 ) S ;
    - _071458_ FAx1_ASAP7_75t_L + PLACED ( 241056 44820 ) FN ;
    - _071462_ INVx1_ASAP7_75t_L + PLACED ( 241866 43740 ) N ;
    - _072787_ INVx1_ASAP7_75t_R + PLACED ( 3132 95580 ) FN ;
    - _075048_ AO32x1_ASAP7_75t_L + PLACED ( 4536 47520 ) N ;
    - _075357_ OAI21x1_ASAP7_75t_L + PLACED ( 129492 2970 ) S ;
    - _075471_ XOR2x2_ASAP7_75t_R + PLACED ( 129654 2430 ) S ;
    - _078367_ FAx1_ASAP7_75t_L + PLACED ( 227826 5400 ) N ;
    - _079477_ FAx1_ASAP7_75t_R + PLACED ( 192780 44280 ) N ;
    - _079478_ INVx1_ASAP7_75t_R + PLACED ( 193050 44820 ) N ;
    - _079481_ FAx1_ASAP7_75t_R + PLACED ( 193158 44550 ) FS ;
    - _080570_ INVx1_ASAP7_75t_R + PLACED ( 128088 44820 ) FN ;
    - g_hist_hi.u_hist_set1_hi.hold_data\[90\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 224964 65610 ) FS ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6372 2430 ) FS ;
    - input60 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 64854 2160 ) N ;
    - input69 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 66960 2160 ) N ;
    - load_slew3932 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 134298 135000 ) FN ;
    - output184 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 192942 2430 ) FS ;
    - rebuffer1611 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 33048 22680 ) N ;
    - rebuffer2609 INVx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 128628 82890 ) FS ;
    - rebuffer2711 INVx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 134838 152010 ) S ;
    - rebuffer3955 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 255528 85590 ) FS ;
    - rebuffer4139 INVx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 256446 109080 ) N ;
    - remap4208 NOR2x1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 50976 160920 ) FN ;
    - remap5101 AO22x2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 65448 44550 ) FS ;
    - remap7418 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 65988 44550 ) FS ;
    - remap7526 OAI22x1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 65664 44280 ) FN ;
    - scan_en_leaf_35 BUFx4_ASAP7_75t_R + PLACED ( 225720 23760 ) N ;
    - scan_en_leaf_64 BUFx4_ASAP7_75t_R + PLACED ( 161568 23220 ) N ;
    - scan_out_2_buffer BUFx2_ASAP7_75t_R + PLACED ( 207846 168480 ) FN ;
    - u_antilog0.step_1\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 96876 23220 ) FN ;
    - u_detector0.sample_mantissa_2\[18\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8640 44280 ) N ;
    - u_detector1.charge_difference_2\[27\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 193266 43740 ) N ;
    - u_detector1.charge_mantissa\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 195966 3510 ) FS ;
    - u_detector1.top_4\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 32994 65610 ) S ;
    - u_state.index_line\[7\]\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2268 86400 ) N ;
    - u_state.level_line\[1\]\[0\]\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 129276 43740 ) FN ;
    - u_state.level_line\[1\]\[0\]\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 128520 43470 ) S ;
    - u_state_bank1.hold_data\[241\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 65880 85860 ) N ;
    - spare_0_0_INVx2_0 INVx2_ASAP7_75t_R + PLACED ( 30996 23220 ) N ;
    - spare_0_0_INVx2_1 INVx2_ASAP7_75t_R + PLACED ( 31212 23220 ) N ;
    - spare_0_0_BUFx4_0 BUFx4_ASAP7_75t_R + PLACED ( 31428 23220 ) N ;
    - spare_0_0_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 31806 23220 ) N ;
    - spare_0_0_NAND2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 32130 23220 ) N ;
    - spare_0_0_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 32454 23220 ) N ;
    - spare_0_0_NOR2x1_1 NOR2x1_ASAP7_75t_R + PLACED ( 32778 23220 ) N ;
    - spare_0_0_AND2x2_0 AND2x2_ASAP7_75t_R + PLACED ( 33102 23220 ) N ;
    - spare_0_0_OR2x2_0 OR2x2_ASAP7_75t_R + PLACED ( 33426 23220 ) N ;
    - spare_0_0_AOI22x1_0 AOI22x1_ASAP7_75t_R + PLACED ( 33750 23220 ) N ;
    - spare_0_0_OAI22x1_0 OAI22x1_ASAP7_75t_R + PLACED ( 34290 23220 ) N ;
    - spare_0_0_XOR2x1_0 XOR2x1_ASAP7_75t_R + PLACED ( 34830 23220 ) N ;
    - spare_0_0_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 35478 23220 ) N ;
    - spare_0_0_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 36828 23220 ) N ;
    - spare_0_0_TIEHIx1_0 TIEHIx1_ASAP7_75t_R + PLACED ( 36990 23220 ) N ;
    - spare_1_0_INVx2_0 INVx2_ASAP7_75t_R + PLACED ( 94716 23220 ) N ;
    - spare_1_0_INVx2_1 INVx2_ASAP7_75t_R + PLACED ( 94932 23220 ) N ;
    - spare_1_0_BUFx4_0 BUFx4_ASAP7_75t_R + PLACED ( 95148 23220 ) N ;
    - spare_1_0_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 95526 23220 ) N ;
    - spare_1_0_NAND2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 95850 23220 ) N ;
    - spare_1_0_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 96174 23220 ) N ;
    - spare_1_0_NOR2x1_1 NOR2x1_ASAP7_75t_R + PLACED ( 96498 23220 ) N ;
    - spare_1_0_AND2x2_0 AND2x2_ASAP7_75t_R + PLACED ( 96822 23220 ) N ;
    - spare_1_0_OR2x2_0 OR2x2_ASAP7_75t_R + PLACED ( 97146 23220 ) N ;
    - spare_1_0_AOI22x1_0 AOI22x1_ASAP7_75t_R + PLACED ( 97470 23220 ) N ;
    - spare_1_0_OAI22x1_0 OAI22x1_ASAP7_75t_R + PLACED ( 98010 23220 ) N ;
    - spare_1_0_XOR2x1_0 XOR2x1_ASAP7_75t_R + PLACED ( 98550 23220 ) N ;
    - spare_1_0_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 99198 23220 ) N ;
    - spare_1_0_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 100548 23220 ) N ;
    - spare_1_0_TIEHIx1_0 TIEHIx1_ASAP7_75t_R + PLACED ( 100710 23220 ) N ;
    - spare_2_0_INVx2_0 INVx2_ASAP7_75t_R + PLACED ( 158544 23220 ) N ;
    - spare_2_0_INVx2_1 INVx2_ASAP7_75t_R + PLACED ( 158760 23220 ) N ;
    - spare_2_0_BUFx4_0 BUFx4_ASAP7_75t_R + PLACED ( 158976 23220 ) N ;
    - spare_2_0_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 159354 23220 ) N ;
    - spare_2_0_NAND2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 159678 23220 ) N ;
    - spare_2_0_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 160002 23220 ) N ;
    - spare_2_0_NOR2x1_1 NOR2x1_ASAP7_75t_R + PLACED ( 160326 23220 ) N ;
    - spare_2_0_AND2x2_0 AND2x2_ASAP7_75t_R + PLACED ( 160650 23220 ) N ;
    - spare_2_0_OR2x2_0 OR2x2_ASAP7_75t_R + PLACED ( 160974 23220 ) N ;
    - spare_2_0_AOI22x1_0 AOI22x1_ASAP7_75t_R + PLACED ( 161298 23220 ) N ;
    - spare_2_0_OAI22x1_0 OAI22x1_ASAP7_75t_R + PLACED ( 161838 23220 ) N ;
    - spare_2_0_XOR2x1_0 XOR2x1_ASAP7_75t_R + PLACED ( 162378 23220 ) N ;
    - spare_2_0_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 163026 23220 ) N ;
    - spare_2_0_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 164376 23220 ) N ;
    - spare_2_0_TIEHIx1_0 TIEHIx1_ASAP7_75t_R + PLACED ( 164538 23220 ) N ;
    - spare_3_0_INVx2_0 INVx2_ASAP7_75t_R + PLACED ( 222264 23220 ) N ;
    - spare_3_0_INVx2_1 INVx2_ASAP7_75t_R + PLACED ( 222480 23220 ) N ;
    - spare_3_0_BUFx4_0 BUFx4_ASAP7_75t_R + PLACED ( 222696 23220 ) N ;
    - spare_3_0_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 223074 23220 ) N ;
    - spare_3_0_NAND2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 223398 23220 ) N ;
    - spare_3_0_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 223722 23220 ) N ;
    - spare_3_0_NOR2x1_1 NOR2x1_ASAP7_75t_R + PLACED ( 224046 23220 ) N ;
    - spare_3_0_AND2x2_0 AND2x2_ASAP7_75t_R + PLACED ( 224370 23220 ) N ;
    - spare_3_0_OR2x2_0 OR2x2_ASAP7_75t_R + PLACED ( 224694 23220 ) N ;
    - spare_3_0_AOI22x1_0 AOI22x1_ASAP7_75t_R + PLACED ( 225018 23220 ) N ;
    - spare_3_0_OAI22x1_0 OAI22x1_ASAP7_75t_R + PLACED ( 225558 23220 ) N ;
    - spare_3_0_XOR2x1_0 XOR2x1_ASAP7_75t_R + PLACED ( 226098 23220 ) N ;
    - spare_3_0_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 226746 23220 ) N ;
    - spare_3_0_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 228096 23220 ) N ;
    - spare_3_0_TIEHIx1_0 TIEHIx1_ASAP7_75t_R + PLACED ( 228258 23220 ) N ;
    - spare_0_1_INVx2_0 INVx2_ASAP7_75t_R + PLACED ( 30996 65610 ) FS ;
    - spare_0_1_INVx2_1 INVx2_ASAP7_75t_R + PLACED ( 31212 65610 ) FS ;
    - spare_0_1_BUFx4_0 BUFx4_ASAP7_75t_R + PLACED ( 31428 65610 ) FS ;
    - spare_0_1_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 31806 65610 ) FS ;
    - spare_0_1_NAND2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 32130 65610 ) FS ;
    - spare_0_1_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 32454 65610 ) FS ;
    - spare_0_1_NOR2x1_1 NOR2x1_ASAP7_75t_R + PLACED ( 32778 65610 ) FS ;
    - spare_0_1_AND2x2_0 AND2x2_ASAP7_75t_R + PLACED ( 33102 65610 ) FS ;
    - spare_0_1_OR2x2_0 OR2x2_ASAP7_75t_R + PLACED ( 33426 65610 ) FS ;
    - spare_0_1_AOI22x1_0 AOI22x1_ASAP7_75t_R + PLACED ( 33750 65610 ) FS ;
    - spare_0_1_OAI22x1_0 OAI22x1_ASAP7_75t_R + PLACED ( 34290 65610 ) FS ;
    - spare_0_1_XOR2x1_0 XOR2x1_ASAP7_75t_R + PLACED ( 34830 65610 ) FS ;
    - spare_0_1_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 35478 65610 ) FS ;
    - spare_0_1_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 36828 65610 ) FS ;
    - spare_0_1_TIEHIx1_0 TIEHIx1_ASAP7_75t_R + PLACED ( 36990 65610 ) FS ;
    - spare_1_1_INVx2_0 INVx2_ASAP7_75t_R + PLACED ( 94716 65610 ) FS ;
    - spare_1_1_INVx2_1 INVx2_ASAP7_75t_R + PLACED ( 94932 65610 ) FS ;
    - spare_1_1_BUFx4_0 BUFx4_ASAP7_75t_R + PLACED ( 95148 65610 ) FS ;
    - spare_1_1_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 95526 65610 ) FS ;
    - spare_1_1_NAND2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 95850 65610 ) FS ;
    - spare_1_1_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 96174 65610 ) FS ;
    - spare_1_1_NOR2x1_1 NOR2x1_ASAP7_75t_R + PLACED ( 96498 65610 ) FS ;
    - spare_1_1_AND2x2_0 AND2x2_ASAP7_75t_R + PLACED ( 96822 65610 ) FS ;
    - spare_1_1_OR2x2_0 OR2x2_ASAP7_75t_R + PLACED ( 97146 65610 ) FS ;
    - spare_1_1_AOI22x1_0 AOI22x1_ASAP7_75t_R + PLACED ( 97470 65610 ) FS ;
    - spare_1_1_OAI22x1_0 OAI22x1_ASAP7_75t_R + PLACED ( 98010 65610 ) FS ;
    - spare_1_1_XOR2x1_0 XOR2x1_ASAP7_75t_R + PLACED ( 98550 65610 ) FS ;
    - spare_1_1_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 99198 65610 ) FS ;
    - spare_1_1_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 100548 65610 ) FS ;
    - spare_1_1_TIEHIx1_0 TIEHIx1_ASAP7_75t_R + PLACED ( 100710 65610 ) FS ;
    - spare_2_1_INVx2_0 INVx2_ASAP7_75t_R + PLACED ( 158544 65610 ) FS ;
    - spare_2_1_INVx2_1 INVx2_ASAP7_75t_R + PLACED ( 158760 65610 ) FS ;
    - spare_2_1_BUFx4_0 BUFx4_ASAP7_75t_R + PLACED ( 158976 65610 ) FS ;
    - spare_2_1_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 159354 65610 ) FS ;
    - spare_2_1_NAND2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 159678 65610 ) FS ;
    - spare_2_1_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 160002 65610 ) FS ;
    - spare_2_1_NOR2x1_1 NOR2x1_ASAP7_75t_R + PLACED ( 160326 65610 ) FS ;
    - spare_2_1_AND2x2_0 AND2x2_ASAP7_75t_R + PLACED ( 160650 65610 ) FS ;
    - spare_2_1_OR2x2_0 OR2x2_ASAP7_75t_R + PLACED ( 160974 65610 ) FS ;
    - spare_2_1_AOI22x1_0 AOI22x1_ASAP7_75t_R + PLACED ( 161298 65610 ) FS ;
    - spare_2_1_OAI22x1_0 OAI22x1_ASAP7_75t_R + PLACED ( 161838 65610 ) FS ;
    - spare_2_1_XOR2x1_0 XOR2x1_ASAP7_75t_R + PLACED ( 162378 65610 ) FS ;
    - spare_2_1_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 163026 65610 ) FS ;
    - spare_2_1_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 164376 65610 ) FS ;
    - spare_2_1_TIEHIx1_0 TIEHIx1_ASAP7_75t_R + PLACED ( 164538 65610 ) FS ;
    - spare_3_1_INVx2_0 INVx2_ASAP7_75t_R + PLACED ( 222264 65610 ) FS ;
    - spare_3_1_INVx2_1 INVx2_ASAP7_75t_R + PLACED ( 222480 65610 ) FS ;
    - spare_3_1_BUFx4_0 BUFx4_ASAP7_75t_R + PLACED ( 222696 65610 ) FS ;
    - spare_3_1_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 223074 65610 ) FS ;
    - spare_3_1_NAND2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 223398 65610 ) FS ;
    - spare_3_1_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 223722 65610 ) FS ;
    - spare_3_1_NOR2x1_1 NOR2x1_ASAP7_75t_R + PLACED ( 224046 65610 ) FS ;
    - spare_3_1_AND2x2_0 AND2x2_ASAP7_75t_R + PLACED ( 224370 65610 ) FS ;
    - spare_3_1_OR2x2_0 OR2x2_ASAP7_75t_R + PLACED ( 224694 65610 ) FS ;
    - spare_3_1_AOI22x1_0 AOI22x1_ASAP7_75t_R + PLACED ( 225018 65610 ) FS ;
    - spare_3_1_OAI22x1_0 OAI22x1_ASAP7_75t_R + PLACED ( 225558 65610 ) FS ;
    - spare_3_1_XOR2x1_0 XOR2x1_ASAP7_75t_R + PLACED ( 226098 65610 ) FS ;
    - spare_3_1_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 226746 65610 ) FS ;
    - spare_3_1_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 228096 65610 ) FS ;
    - spare_3_1_TIEHIx1_0 TIEHIx1_ASAP7_75t_R + PLACED ( 228258 65610 ) FS ;
    - clkbuf_0_clk_core BUFx4_ASAP7_75t_R + PLACED ( 94716 65070 ) FS ;
    - clkbuf_1_clk_core BUFx4_ASAP7_75t_R + PLACED ( 30996 65070 ) FS ;
    - clkbuf_0_pclk BUFx4_ASAP7_75t_R + PLACED ( 158544 65070 ) FS ;
    - apb_clock_gate ICGx1_ASAP7_75t_R + PLACED ( 158544 64800 ) N ;
    - apb_register_0 SDFHx1_ASAP7_75t_R + PLACED ( 158544 66150 ) FS ;
    - apb_register_1 SDFHx1_ASAP7_75t_R + PLACED ( 158544 66420 ) N ;
    - apb_register_2 SDFHx1_ASAP7_75t_R + PLACED ( 158544 66690 ) FS ;
    - apb_register_3 SDFHx1_ASAP7_75t_R + PLACED ( 94716 23760 ) N ;
END COMPONENTS

PINS 8 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 84876 42 ) N ;
    - fft_valid + NET fft_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3132 42 ) N ;
    - hist_data[63] + NET hist_data[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 256284 42 ) N ;
    - paddr[0] + NET paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 72464 174925 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 66896 174925 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 162768 174925 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 177680 174925 ) N ;
    - scan_out[15] + NET scan_out_15_port + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 192528 174925 ) N ;
END PINS

BLOCKAGES 3 ;
    - PLACEMENT + SOFT RECT ( 38704 83800 ) ( 53704 172800 ) ;
    - PLACEMENT + SOFT RECT ( 122204 83800 ) ( 137204 172800 ) ;
    - PLACEMENT + SOFT RECT ( 205704 83800 ) ( 220704 172800 ) ;
END BLOCKAGES

NETS 24 ;
    - apb_clock_gated ( apb_clock_gate GCLK ) ( apb_register_0 CLK ) ( apb_register_1 CLK ) ( apb_register_2 CLK ) ( apb_register_3 CLK ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) ( clkbuf_1_clk_core A ) + USE SIGNAL ;
    - clknet_0_clk_core ( spare_0_0_SDFHx1_0 CLK ) ( spare_2_0_SDFHx1_0 CLK ) ( spare_3_0_SDFHx1_0 CLK ) ( spare_1_1_SDFHx1_0 CLK ) ( spare_3_1_SDFHx1_0 CLK ) ( clkbuf_0_clk_core Y ) ( g_hist_hi.u_hist_set1_hi.hold_data\[90\]$_DFF_P_ CLK ) ( u_antilog0.step_1\[2\]$_DFF_P_ CLK ) ( u_detector0.sample_mantissa_2\[18\]$_DFF_P_ CLK ) ( u_detector1.charge_difference_2\[27\]$_DFF_P_ CLK ) ( u_detector1.charge_mantissa\[1\]$_DFFE_PP_ CLK ) ( u_detector1.top_4\[5\]$_DFF_P_ CLK ) ( u_state.index_line\[7\]\[3\]$_DFF_P_ CLK ) ( u_state.level_line\[1\]\[0\]\[10\]$_DFF_P_ CLK ) ( u_state.level_line\[1\]\[0\]\[9\]$_DFF_P_ CLK ) ( u_state_bank1.hold_data\[241\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - clknet_0_pclk ( spare_2_1_SDFHx1_0 CLK ) ( clkbuf_0_pclk Y ) ( apb_clock_gate CLK ) ( spare_1_0_SDFHx1_0 CLK ) + USE SIGNAL ;
    - clknet_1_clk_core ( spare_0_1_SDFHx1_0 CLK ) ( clkbuf_1_clk_core Y ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( clkbuf_0_pclk A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_0_0_SDFHx1_0 SE ) ( spare_1_0_SDFHx1_0 SE ) ( spare_2_0_SDFHx1_0 SE ) ( spare_3_0_SDFHx1_0 SE ) ( spare_0_1_SDFHx1_0 SE ) ( spare_1_1_SDFHx1_0 SE ) ( spare_2_1_SDFHx1_0 SE ) ( spare_3_1_SDFHx1_0 SE ) + USE SIGNAL ;
    - scan_spare_0_0 ( spare_0_0_SDFHx1_0 QN ) ( spare_1_0_SDFHx1_0 SI ) + USE SIGNAL ;
    - scan_spare_0_1 ( spare_0_1_SDFHx1_0 QN ) ( spare_1_1_SDFHx1_0 SI ) + USE SIGNAL ;
    - scan_spare_1_0 ( spare_1_0_SDFHx1_0 QN ) ( spare_2_0_SDFHx1_0 SI ) + USE SIGNAL ;
    - scan_spare_1_1 ( spare_1_1_SDFHx1_0 QN ) ( spare_2_1_SDFHx1_0 SI ) + USE SIGNAL ;
    - scan_spare_2_0 ( spare_2_0_SDFHx1_0 QN ) ( spare_3_0_SDFHx1_0 SI ) + USE SIGNAL ;
    - scan_spare_2_1 ( spare_2_1_SDFHx1_0 QN ) ( spare_3_1_SDFHx1_0 SI ) + USE SIGNAL ;
    - scan_spare_3_0 ( spare_3_0_SDFHx1_0 QN ) ( spare_0_1_SDFHx1_0 SI ) + USE SIGNAL ;
    - scan_spare_3_1 ( spare_3_1_SDFHx1_0 QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_spare_in ( PIN scan_in[15] ) ( spare_0_0_SDFHx1_0 SI ) + USE SIGNAL ;
    - spare_0_0_low ( spare_0_0_TIELOx1_0 L ) ( spare_0_0_INVx2_0 A ) ( spare_0_0_INVx2_1 A ) ( spare_0_0_BUFx4_0 A ) ( spare_0_0_NAND2x1_0 A ) ( spare_0_0_NAND2x1_0 B ) ( spare_0_0_NAND2x1_1 A ) ( spare_0_0_NAND2x1_1 B ) ( spare_0_0_NOR2x1_0 A ) ( spare_0_0_NOR2x1_0 B ) ( spare_0_0_NOR2x1_1 A ) ( spare_0_0_NOR2x1_1 B ) ( spare_0_0_AND2x2_0 A ) ( spare_0_0_AND2x2_0 B ) ( spare_0_0_OR2x2_0 A ) ( spare_0_0_OR2x2_0 B ) ( spare_0_0_AOI22x1_0 A1 ) ( spare_0_0_AOI22x1_0 A2 ) ( spare_0_0_AOI22x1_0 B1 ) ( spare_0_0_AOI22x1_0 B2 ) ( spare_0_0_OAI22x1_0 A1 ) ( spare_0_0_OAI22x1_0 A2 ) ( spare_0_0_OAI22x1_0 B1 ) ( spare_0_0_OAI22x1_0 B2 ) ( spare_0_0_XOR2x1_0 A ) ( spare_0_0_XOR2x1_0 B ) ( spare_0_0_SDFHx1_0 D ) + USE SIGNAL ;
    - spare_0_1_low ( spare_0_1_TIELOx1_0 L ) ( spare_0_1_INVx2_0 A ) ( spare_0_1_INVx2_1 A ) ( spare_0_1_BUFx4_0 A ) ( spare_0_1_NAND2x1_0 A ) ( spare_0_1_NAND2x1_0 B ) ( spare_0_1_NAND2x1_1 A ) ( spare_0_1_NAND2x1_1 B ) ( spare_0_1_NOR2x1_0 A ) ( spare_0_1_NOR2x1_0 B ) ( spare_0_1_NOR2x1_1 A ) ( spare_0_1_NOR2x1_1 B ) ( spare_0_1_AND2x2_0 A ) ( spare_0_1_AND2x2_0 B ) ( spare_0_1_OR2x2_0 A ) ( spare_0_1_OR2x2_0 B ) ( spare_0_1_AOI22x1_0 A1 ) ( spare_0_1_AOI22x1_0 A2 ) ( spare_0_1_AOI22x1_0 B1 ) ( spare_0_1_AOI22x1_0 B2 ) ( spare_0_1_OAI22x1_0 A1 ) ( spare_0_1_OAI22x1_0 A2 ) ( spare_0_1_OAI22x1_0 B1 ) ( spare_0_1_OAI22x1_0 B2 ) ( spare_0_1_XOR2x1_0 A ) ( spare_0_1_XOR2x1_0 B ) ( spare_0_1_SDFHx1_0 D ) + USE SIGNAL ;
    - spare_1_0_low ( spare_1_0_TIELOx1_0 L ) ( spare_1_0_INVx2_0 A ) ( spare_1_0_INVx2_1 A ) ( spare_1_0_BUFx4_0 A ) ( spare_1_0_NAND2x1_0 A ) ( spare_1_0_NAND2x1_0 B ) ( spare_1_0_NAND2x1_1 A ) ( spare_1_0_NAND2x1_1 B ) ( spare_1_0_NOR2x1_0 A ) ( spare_1_0_NOR2x1_0 B ) ( spare_1_0_NOR2x1_1 A ) ( spare_1_0_NOR2x1_1 B ) ( spare_1_0_AND2x2_0 A ) ( spare_1_0_AND2x2_0 B ) ( spare_1_0_OR2x2_0 A ) ( spare_1_0_OR2x2_0 B ) ( spare_1_0_AOI22x1_0 A1 ) ( spare_1_0_AOI22x1_0 A2 ) ( spare_1_0_AOI22x1_0 B1 ) ( spare_1_0_AOI22x1_0 B2 ) ( spare_1_0_OAI22x1_0 A1 ) ( spare_1_0_OAI22x1_0 A2 ) ( spare_1_0_OAI22x1_0 B1 ) ( spare_1_0_OAI22x1_0 B2 ) ( spare_1_0_XOR2x1_0 A ) ( spare_1_0_XOR2x1_0 B ) ( spare_1_0_SDFHx1_0 D ) + USE SIGNAL ;
    - spare_1_1_low ( spare_1_1_TIELOx1_0 L ) ( spare_1_1_INVx2_0 A ) ( spare_1_1_INVx2_1 A ) ( spare_1_1_BUFx4_0 A ) ( spare_1_1_NAND2x1_0 A ) ( spare_1_1_NAND2x1_0 B ) ( spare_1_1_NAND2x1_1 A ) ( spare_1_1_NAND2x1_1 B ) ( spare_1_1_NOR2x1_0 A ) ( spare_1_1_NOR2x1_0 B ) ( spare_1_1_NOR2x1_1 A ) ( spare_1_1_NOR2x1_1 B ) ( spare_1_1_AND2x2_0 A ) ( spare_1_1_AND2x2_0 B ) ( spare_1_1_OR2x2_0 A ) ( spare_1_1_OR2x2_0 B ) ( spare_1_1_AOI22x1_0 A1 ) ( spare_1_1_AOI22x1_0 A2 ) ( spare_1_1_AOI22x1_0 B1 ) ( spare_1_1_AOI22x1_0 B2 ) ( spare_1_1_OAI22x1_0 A1 ) ( spare_1_1_OAI22x1_0 A2 ) ( spare_1_1_OAI22x1_0 B1 ) ( spare_1_1_OAI22x1_0 B2 ) ( spare_1_1_XOR2x1_0 A ) ( spare_1_1_XOR2x1_0 B ) ( spare_1_1_SDFHx1_0 D ) + USE SIGNAL ;
    - spare_2_0_low ( spare_2_0_TIELOx1_0 L ) ( spare_2_0_INVx2_0 A ) ( spare_2_0_INVx2_1 A ) ( spare_2_0_BUFx4_0 A ) ( spare_2_0_NAND2x1_0 A ) ( spare_2_0_NAND2x1_0 B ) ( spare_2_0_NAND2x1_1 A ) ( spare_2_0_NAND2x1_1 B ) ( spare_2_0_NOR2x1_0 A ) ( spare_2_0_NOR2x1_0 B ) ( spare_2_0_NOR2x1_1 A ) ( spare_2_0_NOR2x1_1 B ) ( spare_2_0_AND2x2_0 A ) ( spare_2_0_AND2x2_0 B ) ( spare_2_0_OR2x2_0 A ) ( spare_2_0_OR2x2_0 B ) ( spare_2_0_AOI22x1_0 A1 ) ( spare_2_0_AOI22x1_0 A2 ) ( spare_2_0_AOI22x1_0 B1 ) ( spare_2_0_AOI22x1_0 B2 ) ( spare_2_0_OAI22x1_0 A1 ) ( spare_2_0_OAI22x1_0 A2 ) ( spare_2_0_OAI22x1_0 B1 ) ( spare_2_0_OAI22x1_0 B2 ) ( spare_2_0_XOR2x1_0 A ) ( spare_2_0_XOR2x1_0 B ) ( spare_2_0_SDFHx1_0 D ) + USE SIGNAL ;
    - spare_2_1_low ( spare_2_1_TIELOx1_0 L ) ( spare_2_1_INVx2_0 A ) ( spare_2_1_INVx2_1 A ) ( spare_2_1_BUFx4_0 A ) ( spare_2_1_NAND2x1_0 A ) ( spare_2_1_NAND2x1_0 B ) ( spare_2_1_NAND2x1_1 A ) ( spare_2_1_NAND2x1_1 B ) ( spare_2_1_NOR2x1_0 A ) ( spare_2_1_NOR2x1_0 B ) ( spare_2_1_NOR2x1_1 A ) ( spare_2_1_NOR2x1_1 B ) ( spare_2_1_AND2x2_0 A ) ( spare_2_1_AND2x2_0 B ) ( spare_2_1_OR2x2_0 A ) ( spare_2_1_OR2x2_0 B ) ( spare_2_1_AOI22x1_0 A1 ) ( spare_2_1_AOI22x1_0 A2 ) ( spare_2_1_AOI22x1_0 B1 ) ( spare_2_1_AOI22x1_0 B2 ) ( spare_2_1_OAI22x1_0 A1 ) ( spare_2_1_OAI22x1_0 A2 ) ( spare_2_1_OAI22x1_0 B1 ) ( spare_2_1_OAI22x1_0 B2 ) ( spare_2_1_XOR2x1_0 A ) ( spare_2_1_XOR2x1_0 B ) ( spare_2_1_SDFHx1_0 D ) + USE SIGNAL ;
    - spare_3_0_low ( spare_3_0_TIELOx1_0 L ) ( spare_3_0_INVx2_0 A ) ( spare_3_0_INVx2_1 A ) ( spare_3_0_BUFx4_0 A ) ( spare_3_0_NAND2x1_0 A ) ( spare_3_0_NAND2x1_0 B ) ( spare_3_0_NAND2x1_1 A ) ( spare_3_0_NAND2x1_1 B ) ( spare_3_0_NOR2x1_0 A ) ( spare_3_0_NOR2x1_0 B ) ( spare_3_0_NOR2x1_1 A ) ( spare_3_0_NOR2x1_1 B ) ( spare_3_0_AND2x2_0 A ) ( spare_3_0_AND2x2_0 B ) ( spare_3_0_OR2x2_0 A ) ( spare_3_0_OR2x2_0 B ) ( spare_3_0_AOI22x1_0 A1 ) ( spare_3_0_AOI22x1_0 A2 ) ( spare_3_0_AOI22x1_0 B1 ) ( spare_3_0_AOI22x1_0 B2 ) ( spare_3_0_OAI22x1_0 A1 ) ( spare_3_0_OAI22x1_0 A2 ) ( spare_3_0_OAI22x1_0 B1 ) ( spare_3_0_OAI22x1_0 B2 ) ( spare_3_0_XOR2x1_0 A ) ( spare_3_0_XOR2x1_0 B ) ( spare_3_0_SDFHx1_0 D ) + USE SIGNAL ;
    - spare_3_1_low ( spare_3_1_TIELOx1_0 L ) ( spare_3_1_INVx2_0 A ) ( spare_3_1_INVx2_1 A ) ( spare_3_1_BUFx4_0 A ) ( spare_3_1_NAND2x1_0 A ) ( spare_3_1_NAND2x1_0 B ) ( spare_3_1_NAND2x1_1 A ) ( spare_3_1_NAND2x1_1 B ) ( spare_3_1_NOR2x1_0 A ) ( spare_3_1_NOR2x1_0 B ) ( spare_3_1_NOR2x1_1 A ) ( spare_3_1_NOR2x1_1 B ) ( spare_3_1_AND2x2_0 A ) ( spare_3_1_AND2x2_0 B ) ( spare_3_1_OR2x2_0 A ) ( spare_3_1_OR2x2_0 B ) ( spare_3_1_AOI22x1_0 A1 ) ( spare_3_1_AOI22x1_0 A2 ) ( spare_3_1_AOI22x1_0 B1 ) ( spare_3_1_AOI22x1_0 B2 ) ( spare_3_1_OAI22x1_0 A1 ) ( spare_3_1_OAI22x1_0 A2 ) ( spare_3_1_OAI22x1_0 B1 ) ( spare_3_1_OAI22x1_0 B2 ) ( spare_3_1_XOR2x1_0 A ) ( spare_3_1_XOR2x1_0 B ) ( spare_3_1_SDFHx1_0 D ) + USE SIGNAL ;
END NETS

END DESIGN
