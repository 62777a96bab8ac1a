yosys -import

# cell views only, for the pin directions
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT}_SS_nldm_2*.lib*] {
  read_liberty -lib $library
}
read_liberty -lib $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty -lib $platform/lib/NLDM/fakeram_256x128.lib

read_verilog $::env(NETLIST)
hierarchy -top lvcd
write_json $::env(JSON)
