# Slow-corner timing of a netlist: NETLIST=.. TOP=.. SDC=.. OUT=.. [UNITS=..] sta -exit scripts/synth_timing.tcl

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# libraries
foreach tag {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# design
read_verilog $env(NETLIST)
link_design $env(TOP)
read_sdc $env(SDC)

# reports
set out $env(OUT)
file mkdir $out
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/groups.txt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 20 -endpoint_path_count 1 \
    -format end > $out/internal_ends.txt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 > $out/internal.txt
report_checks -path_delay max -group_path_count 200 -format end > $out/ends.txt
report_checks -path_delay min -group_path_count 5 -format end > $out/hold_ends.txt
report_check_types -violators > $out/rules.txt
check_setup -verbose > $out/check_setup.txt
report_worst_slack -max > $out/summary.txt
report_tns >> $out/summary.txt
report_worst_slack -min >> $out/summary.txt

# worst path into each unit
# Paths from the reset synchronizers are left out: their nets are buffered only in layout.
if {[info exists env(UNITS)]} {
    file delete $out/units.txt
    set starts {}
    foreach pin [all_registers -clock_pins] {
        if {![string match u_*_reset.* [get_full_name $pin]]} {
            lappend starts $pin
        }
    }
    foreach unit $env(UNITS) {
        set ends [get_pins -quiet -filter "direction == input" [list $unit.*/D]]
        if {[llength $ends]} {
            report_checks -path_delay max -from $starts -to $ends -fields {fanout cap slew} -digits 1 >> $out/units.txt
        }
    }
}
