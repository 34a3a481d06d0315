# ECO 2 (release 2.3), made in metal only on each grade's routed release-2.2 database: the revision field
# reads 0x02, ADMIT_THRESHOLD resets to 192, and a write to ID, FREE_CELLS or STATUS ends with pslverr.
#
# eco2.patch changes the RTL, the reference model and the testbench of release 2.2. make applies it to a
# copy of the sources, whose design.json names the copy's files.
ECO2         = $(BUILD)/eco2
ECO2_SRC     = $(ECO2)/src
ECO2_PATCH   = eco/eco2.patch
ECO2_SOURCES = $(shell git ls-files rtl tb) design.json
