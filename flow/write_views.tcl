set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set flavor [dict get {slow SS fast FF} $corner]
set views $::env(VIEWS_DIR)

foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT}_${flavor}_nldm_2*.lib*] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(RESULTS_DIR)/6_final.odb

switch $::env(VIEW) {
  layout {
    write_abstract_lef -bloat_occupied_layers $views/lvcd.lef

    # netlist without taps, fillers and decaps
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views/lvcd.v
  }
  constraints {
    # constraints of one mode with the port budgets at the mean arrival of the routed tree
    set mode $::env(MODE)
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set ::clock_tree_built 1
    read_sdc constraints/lvcd_$mode.sdc
    write_sdc -no_timestamp $views/lvcd_$mode.sdc
  }
  timing {
    # one extraction rule set serves both corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/lvcd_$corner.spef
    read_spef $views/lvcd_$corner.spef

    set ::clock_tree_built 1
    read_sdc $views/lvcd_views.sdc
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name lvcd_$corner $views/lvcd_$corner.lib
  }
  default {
    error "unknown view $::env(VIEW)"
  }
}
