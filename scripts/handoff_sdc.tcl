# Constraints of one level and mode as plain SDC: the project's SDC read in
# OpenROAD on the signed-off netlist and parasitics, then written back with
# every value and reference pin resolved. scripts/handoff_sdc.py writes the
# configuration (HANDOFF_SDC_CONFIG) and runs this script.
fconfigure stdout -buffering line
source $::env(HANDOFF_SDC_CONFIG)

# The memories and the partition come from their LEF as blocks, so that the
# mean clock arrival leaves their clock pins out, as sign-off does
foreach lef $sdc_lefs {
    read_lef $lef
}

suppress_msg 1212
foreach lib $sdc_libs {
    read_liberty $lib
}
unsuppress_msg 1212
read_verilog $sdc_netlist
link_design $sdc_design

# The ports count from the mean clock arrival at the registers, which needs
# the built tree and its parasitics. Without them every delay counts from
# the ideal clock.
if {$sdc_spef ne ""} {
    read_spef $sdc_spef
    set ::clock_tree_built 1
}
cd $sdc_root
read_sdc $sdc_file

puts "OPENROAD [ord::openroad_version]"
report_units
write_sdc -no_timestamp -digits 4 $sdc_out.new
file rename -force $sdc_out.new $sdc_out
puts "SDC WRITTEN $sdc_out"
