# Partition budgets of one mode as a plain SDC: the partition's constraints
# read in OpenSTA on its signed-off netlist and parasitics, then written back
# with every value and reference pin resolved. scripts/handoff_budgets.py
# writes the configuration (BUDGET_CONFIG) and runs this script.
fconfigure stdout -buffering line
source $::env(BUDGET_CONFIG)

suppress_msg 1212
foreach lib $budget_libs {
    read_liberty $lib
}
read_verilog $budget_netlist
link_design vcor_part
read_spef $budget_spef

# The ports count from the mean clock arrival at the registers, which needs
# the built tree
set ::clock_tree_built 1
cd $budget_root
source $budget_sdc

write_sdc -no_timestamp -digits 4 $budget_out.new
file rename -force $budget_out.new $budget_out
puts "BUDGETS WRITTEN $budget_out"
