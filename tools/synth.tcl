foreach word $argv {
  regexp {^([^=]+)=(.*)$} $word -> key value
  set $key $value
}

set_thread_count $threads
foreach lib $libs {
  read_liberty $lib
}
read_lef -tech $tech_lef
foreach lef $lefs {
  read_lef $lef
}
set_dont_use $dont_use

set library_dirs {}
foreach dir $rtl_dirs {
  lappend library_dirs -library_dir $dir
}
read_rtl -top $top {*}$library_dirs $rtl_files

# registers as written, for the checks that pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $sdc_dir $sdc

# instantiated clock gates stay, also one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1} *.u_cell]

# tie cells of the revision field stay, both of each version bit, for a metal revision to swap
set revision_ties [get_cells -quiet -hierarchical -filter {ref_name == sg13g2_tiehi || ref_name == sg13g2_tielo} *.u_revision.*]
if {[llength $revision_ties] > 0} {
  set_dont_touch $revision_ties
}

synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v
report_results > $out_dir/reports/synth_results.txt
report_cell_usage > $out_dir/reports/synth_cells.txt
report_checks -path_count 10 > $out_dir/reports/synth_paths.txt
