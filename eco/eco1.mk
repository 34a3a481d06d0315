# ECO 1 (release 1.1): the FREE_CELLS_MIN register, made on the routed release-1.0 database
#
# eco1.patch changes the RTL, the testbench, the model and design.json; the registers below are those
# that the change touches, as regular expressions over register names without synthesis's suffix:
# the new register and its clock gate, the bits of the read data that the new word feeds, and the
# error flag, whose decode gains the word.
ECO1_REGISTERS = 'u_regs\.free_min.*' 'u_regs\.u_min_gate\.u_icg' \
                 'u_regs\.bus_rdata\[([0-8]|1[6-9]|2[0-4])\]' 'u_regs\.bus_err'
