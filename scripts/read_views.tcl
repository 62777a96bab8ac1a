set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set flavor [dict get {slow SS fast FF} $corner]

# every view of the hand-off
foreach name {lvcd.gds lvcd.lef lvcd.v lvcd_func.sdc lvcd_shift.sdc lvcd_slow.lib lvcd_fast.lib lvcd_slow.spef lvcd_fast.spef} {
  if {![file isfile $views/$name] || [file size $views/$name] == 0} {
    error "missing view $views/$name"
  }
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set groups {
  "row stream in" {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}
  "row stream out" {s_axis_tready}
  "column stream out" {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}
  "column stream in" {m_axis_tready}
  "apb in" {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}
  "apb out" {apb_prdata[*] apb_pready apb_pslverr}
}

# worst setup and hold path of each port group
proc report_port_groups {groups} {
  set failed 0
  puts [format "%-18s %-6s %-22s %-22s %10s" group check from to "slack ps"]
  dict for {group names} $groups {
    set ports [get_ports $names]
    set input [expr {[get_property [lindex $ports 0] direction] eq "input"}]
    foreach side {max min} check {setup hold} {
      if {$input} {
        set paths [find_timing_paths -from $ports -path_delay $side]
      } else {
        set paths [find_timing_paths -to $ports -path_delay $side]
      }
      if {![llength $paths]} {
        puts "FAIL $group: no $check path through the block's pins"
        set failed 1
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      puts [format "%-18s %-6s %-22s %-22s %10.1f" $group $check \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $slack]
      if {$slack < 0} {
        puts "FAIL $group: $check slack [format %.1f $slack] ps against the block's budget"
        set failed 1
      }
    }
  }
  return $failed
}

switch $::env(PART) {
  block {
    # abstract and timing model of the block under a top of the chip's own
    set in_openroad [expr {[info commands read_lef] ne ""}]
    if {$in_openroad} {
      read_lef $platform/lef/asap7_tech_1x_201209.lef
      read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
      read_lef $views/lvcd.lef
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${flavor}_nldm_2*.lib*]
    read_liberty $views/lvcd_$corner.lib
    read_verilog tests/cases/lvcd_integrator.v
    link_design lvcd_integrator

    set cell [get_lib_cells lvcd_$corner/lvcd]
    if {[llength $cell] != 1} {
      fail "lvcd_$corner.lib has no cell lvcd"
    }
    set modelled {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {![$pin is_bus]} {
        lappend modelled [get_name $pin]
      }
    }
    puts "lvcd_$corner.lib: [llength $modelled] pins"

    # the abstract and the timing model must name the same pins
    if {$in_openroad} {
      set drawn {}
      foreach terminal [[[ord::get_db] findMaster lvcd] getMTerms] {
        lappend drawn [$terminal getName]
      }
      puts "lvcd.lef: [llength $drawn] pins"
      set only_drawn {}
      foreach name $drawn {
        if {$name ni $modelled} {
          lappend only_drawn $name
        }
      }
      set only_modelled {}
      foreach name $modelled {
        if {$name ni $drawn} {
          lappend only_modelled $name
        }
      }
      if {[llength $only_drawn] || [llength $only_modelled]} {
        fail "pins only in lvcd.lef: [lrange $only_drawn 0 4], only in lvcd_$corner.lib: [lrange $only_modelled 0 4]"
      }
    }

    # budgets of the functional mode as the block's constraints give them
    set budgets {}
    set periods {}
    set uncertainty {}
    set loads {}
    set source [open $views/lvcd_func.sdc]
    foreach line [split [read $source] \n] {
      if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
        dict set periods $clock $period
      } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
        dict set uncertainty $clock $side $value
      } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} $line -> direction value clock side port]} {
        dict set budgets $port clock $clock
        dict set budgets $port $side $value
      } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
        dict set loads $port $value
      }
    }
    close $source
    foreach clock {clk pclk} {
      if {![dict exists $periods $clock] || ![dict exists $uncertainty $clock setup] || ![dict exists $uncertainty $clock hold]} {
        fail "lvcd_func.sdc gives no period or uncertainty for $clock"
      }
    }

    # the chip clocks its registers at the ports when the block's port registers see the edge
    set insertion {}
    set report [open $::env(CLOCK_REPORT)]
    set mode ""
    foreach line [split [read $report] \n] {
      regexp {^mode (\w+),} $line -> mode
      if {$mode eq "func" && [regexp {^(clk|pclk)\s+(slow|fast)\s+\d+\s+(\S+)} $line -> clock at mean]} {
        dict set insertion $clock $at $mean
      }
    }
    close $report
    foreach clock {clk pclk} {
      if {![dict exists $insertion $clock $corner]} {
        fail "$::env(CLOCK_REPORT) gives no $corner arrival of $clock in func"
      }
      set period [dict get $periods $clock]
      create_clock -name $clock -period $period [get_ports $clock]
      set_propagated_clock [get_clocks $clock]
      create_clock -name ${clock}_chip -period $period
      set_clock_latency -source [dict get $insertion $clock $corner] [get_clocks ${clock}_chip]
      foreach name [list $clock ${clock}_chip] {
        set_clock_uncertainty -setup [dict get $uncertainty $clock setup] [get_clocks $name]
        set_clock_uncertainty -hold [dict get $uncertainty $clock hold] [get_clocks $name]
      }
      puts "$clock: period [format %.1f $period] ps, chip registers at [format %.1f [dict get $insertion $clock $corner]] ps"
    }
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

    dict for {group names} $groups {
      foreach port [get_ports $names] {
        set name [get_full_name $port]
        if {![dict exists $budgets $name min] || ![dict exists $budgets $name max]} {
          fail "lvcd_func.sdc gives $name no budget"
        }
        set clock [dict get $budgets $name clock]_chip
        foreach side {min max} {
          set value [dict get $budgets $name $side]
          if {[get_property $port direction] eq "input"} {
            set_input_delay -clock $clock -$side $value $port
          } else {
            set_output_delay -clock $clock -$side $value $port
            set_load [expr {[dict exists $loads $name] ? [dict get $loads $name] : 0}] $port
          }
        }
      }
    }

    # worst path of each port group
    set failed [report_port_groups $groups]
    if {$failed} {
      exit 1
    }
  }
  netlist {
    # netlist with the constraints of one mode and the parasitics of the corner
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT}_${flavor}_nldm_2*.lib*] {
      read_liberty $library
    }
    read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_verilog $views/lvcd.v
    link_design lvcd
    read_sdc $views/lvcd_$::env(MODE).sdc
    read_spef $views/lvcd_$corner.spef
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # flat figures of the port groups, against those through the Liberty views
    if {$::env(MODE) eq "func" && [report_port_groups $groups]} {
      exit 1
    }
  }
  default {
    error "unknown part $::env(PART)"
  }
}
puts "PASS read-back of $::env(PART) views at $corner"
