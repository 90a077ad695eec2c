export DESIGN_NICKNAME = core_small
include $(dir $(lastword $(MAKEFILE_LIST)))../core/config.mk

# One way and one bank in each cache and no history table: eight arrays.
export VERILOG_TOP_PARAMS = XLEN 32 NREGS 16 DC_WAYS 1 DC_BANKS 1 IC_WAYS 1 IC_BANKS 1 BHT_ENABLE 0

# Eight arrays and their halos leave the cells of the reduced core too little
# room at 65%, so its die is sized at 60%.
export CORE_UTILIZATION = 60
