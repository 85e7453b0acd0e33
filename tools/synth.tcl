# Serpens-CSI synthesis at the ASAP7 slow corner: gatesyn tools/synth.tcl NAME=VALUE.. FILES..

# settings
# stages=1 writes the inner stages for eqcheck, hier=1 keeps every module for a count by module, and
# fastest=1 frees the period, to find how deep each unit's logic is. Without lanes the package
# default of SERPENS_LANES holds.
set settings [dict create top serpens_csi out build/flow/synth lanes {} sdc constraints/func.sdc \
                  threads 4 effort medium stages 0 hier 0 fastest 0 leak 0.2]
set files {}
foreach word $argv {
    if {[regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
        dict set settings $name $value
    } else {
        lappend files $word
    }
}
dict for {name value} $settings {
    set $name $value
}
file mkdir $out

set_thread_count $threads

# libraries
# LVT comes first: it sets the units (ps, fF) and, being the only flavour with a sequential
# library here, gives every flop and clock gate. SLVT adds faster combinational twins.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {L SL} {
    set tag [dict get {L LVT SL SLVT} $vt]
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
    if {$vt eq "L"} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# The platform's list, so that repair in layout sees the same cells, and DFFHQx4, which has
# no scan twin. The clock gates that the RTL instantiates stay despite ICG* here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/fakeram_256x128.lef
read_lef -library $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl
set_layout_estimate -figures [list leak_price $leak]

# design
if {$lanes ne ""} {
    read_rtl -define SERPENS_LANES=$lanes
}
read_rtl -top $top -ignore_assertions $files
if {$hier} {
    set_keep_hierarchy -all
}
if {$fastest} {
    set_free_period
}

# Registers keep their names, and constant or equal ones stay, so that the sign-off check
# against the RTL pairs every register. A register never holds its complement.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# constraints
read_sdc -read_dir /opt/signoff $sdc

# In functional mode a reset pin reaches only the first stage of its synchronizer, through one
# gate. The scan bypass behind the synchronizer is held off by case analysis, which synthesis
# does not carry through gates, so it would time the pin through the bypass into every
# register (and apb_rst_n into the core) and relax the clock for that.
if {[llength [get_ports -quiet {rst_n apb_rst_n}]] == 2} {
    set_false_path -from [get_ports {rst_n apb_rst_n}]
}

# Port budgets count from the mean clock arrival at the registers, so the depth of the clock
# tree that synthesis would otherwise add at the ports must not count.
set_clock_latency 0 [all_clocks]

# An always-enabled clock gate is kept only under dont_touch.
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

if {$stages} {
    synthesize -effort $effort -stages $out/stages
} else {
    synthesize -effort $effort
}

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 40 -format end > $out/ends.txt
report_checks -path_count 10 > $out/paths.txt
report_check_types > $out/rules.txt
report_self_check > $out/self_check.txt

# results
if {$hier} {
    write_netlist -flat -paths $out/$top.v
} else {
    write_netlist $out/$top.v
}
write_register_record $out/registers.tsv
file copy -force $sdc $out/$top.sdc
