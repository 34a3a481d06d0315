# derived by flow/outline.tcl from topix_mcw.v
export CORE_AREA = 2.160 2.160 237.222 170.100
export DIE_AREA = 0 0 239.382 172.260
