yosys -import
set output $::env(SCAN_MODELS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Functions of every flavour at the slow corner. Only the logic is used.
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib*] {
      read_liberty -ignore_miss_func $file
    }
  }
}
write_verilog -noattr $output

# CLOCK GATES
# read_liberty leaves out the clock-gating cells, whose latch is a statetable. The
# latch is transparent while CLK is low, and SE opens the gate as ENA does.
set file [open $output a]
foreach flavor {L R SL} {
  foreach drive {1 2 2p67DC 3 4 4DC 5 5p33DC 6p67DC 8DC} {
    puts $file "
module ICGx${drive}_ASAP7_75t_$flavor (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule"
  }
}
close $file
