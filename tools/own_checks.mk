# Simulator commands of the project's own checks

# Four-state simulation of RTL and of netlists with the kit's cell models
# $(1) file list, $(2) top module, $(3) more arguments
own_rtl_sim = $(SIM) sim --threads 4 -f $(1) --top $(2) $(3)
own_gate_sim = $(SIM) sim -nospecify --threads 4 -f $(1) --top $(2) $(3)

# Define a text macro for the testbench
own_sim_define = +define+$(1)

# Write the activity of one scope as net SAIF from a start time (ps) on, and end
# the run at the end time (ps). A run ended that way exits with status 1.
# $(1) SAIF file, $(2) scope, $(3) start, $(4) end
own_sim_window = --activity $(1) --activity-scope $(2) --activity-from $(3) $(if $(4),-timeout $(4))
