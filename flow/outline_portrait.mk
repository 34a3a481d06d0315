# The portrait derivative's outline, fixed by its slot (Topix-MCW specification, Portrait derivative):
# core 3,097 sites by 873 rows, 167.238 x 235.710 um (1:1.409 north-south), in the same 2.16 um pin
# margin as the landscape block; die 171.558 x 240.030 um, 41,179 um2. make outline GRADE=portrait
# gives the netlist's utilization in it.
export CORE_AREA = 2.160 2.160 169.398 237.870
export DIE_AREA = 0 0 171.558 240.030
