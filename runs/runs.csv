date,level,stage,commit,rtl,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
2026-12-23,sbc_slice,3_place,90b7838,a192dec,46.8,0.0,-3.2,,,14382,2026-12-23-slice-placement.rst
2026-12-23,sbc_top,3_place,96821e4,a192dec,-1452.0,-24262.5,-6.6,,,1464,2026-12-23-top-placement.rst
2026-12-23,sbc_top,5_1_grt,96821e4,a192dec,-649.1,-23197.5,-6.8,15,,1464,2026-12-23-top-placement.rst
