POPPY = poppy
SIM_THREADS = 3

# four-state run of a file list from an unknown start, exit 1 on $error
# $(1) file list, $(2) top module
simulate = $(POPPY) sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS)

# gate level with the kit's cell models, whose specify blocks are left out
simulate_netlist = $(call simulate,$(1),$(2)) -nospecify

# gate level with a second top module beside the first, such as one that
# dumps value changes
# $(1) file list, $(2) top module, $(3) second top module
simulate_netlist_with = $(call simulate_netlist,$(1),$(2)) --top $(3)
