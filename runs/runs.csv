date,level,stage,commit,rtl,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
2026-12-23,sbc_slice,3_place,90b7838,a192dec,46.8,0.0,-3.2,,,14382,2026-12-23-slice-placement.rst
