source flow/common.tcl
load_stage 9_eco_clock_slew.odb 1
set block [ord::get_db_block]

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches from the database.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v

# PARASITICS
write_corner_spef $build/final

foreach corner $corners {
  read_spef -corner $corner $build/final_$corner.spef
}
write_stage_report final
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scenes slow > $build/reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
