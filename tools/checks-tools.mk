# Tool commands for the project's own checks

# Gate-level simulation
# $(call simulate_netlist,FILE_LIST,TOP,SEED,PLUSARGS): a run in four states with the timing blocks of the
# cell models left out, since the kit's models carry only zero delays and checks.
define simulate_netlist
poppy sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) -nospecify $(4)
endef

# Long runs
# Every time unit is read as a picosecond, so a run of millions of cycles keeps the ratio of the clocks and
# ends inside the testbench's watchdog. Give it among the plusargs of simulate.
SCALED_TIME := -timescale-override 1ps/1fs
