# Reads one view of the design for the flat timing and clock checks

set view $::env(FLAT_VIEW)
set mode $::env(FLAT_MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set allowance $::env(FLAT_UNANNOTATED_MAX)

set session_dir $::env(CHECK_OUT)/${view}_${mode}_$corner
file delete -force $session_dir
file mkdir $session_dir

# A session that cannot read, link or time its inputs stops here and fails.
proc stop {text} {
    set line "FAIL $::view $::mode $::corner: $text"
    set file [open $::session_dir/verdict.txt w]
    puts $file $line
    close $file
    puts $line
    exit 1
}

# Inputs of the view
set part_netlist $::env(FLAT_PART_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set part_spef $::env(FLAT_PART_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set abstract $::env(FLAT_PART_ABSTRACT)

switch $view {
    flat {
        set design oilbird_ctm
        set netlists [list $part_netlist $top_netlist]
        set spefs [list $part_spef $top_spef]
    }
    partition {
        set design ctm_partition
        set netlists [list $part_netlist]
        set spefs [list $part_spef]
    }
    top {
        set design oilbird_ctm
        set netlists [list $top_netlist]
        set spefs [list $top_spef]
    }
    default { stop "no view named $view (flat, partition or top)" }
}

# Constraints of the revision
# FLAT_SDC_TAG is empty for the base and _flight for the flight revision. It picks both the
# view's own file and the partition's file, whose SRAM derates the flat view takes.
set sdc_tag [expr {[info exists ::env(FLAT_SDC_TAG)] ? $::env(FLAT_SDC_TAG) : ""}]

proc revision_sdc {design} {
    set file constraints/${design}${::sdc_tag}_$::mode.sdc
    if {![file readable $file]} {
        stop "no constraints $file for FLAT_SDC_TAG '$::sdc_tag' ($design, $::mode)"
    }
    return $file
}

set sdc [revision_sdc $design]
if {$view eq "flat"} { set part_sdc [revision_sdc ctm_partition] }

set needed [concat $netlists [list $sdc]]
if {$view eq "top"} {
    lappend needed $abstract/ctm_partition.lef $abstract/ctm_partition_$corner.lib
}
foreach file $spefs {
    if {$file ne ""} { lappend needed $file }
}
foreach file $needed {
    if {![file readable $file]} { stop "cannot read $file" }
}

# Libraries
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef

# The macros have a typical view only, which stands in for every corner.
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz AO_${vt}_${corner}_nldm_211120.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
lappend libs $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib

if {$view eq "top"} {
    lappend lefs $abstract/ctm_partition.lef
    lappend libs $abstract/ctm_partition_$corner.lib
}

foreach file $lefs {
    if {[catch { read_lef $file } error]} { stop "cannot read $file: $error" }
}
foreach file $libs {
    if {[catch { read_liberty $file } error]} { stop "cannot read $file: $error" }
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} { stop "the time unit is not 1 ps" }

# Netlists
foreach file $netlists {
    if {[catch { read_verilog $file } error]} { stop "cannot read $file: $error" }
}

# The flat view keeps the partition copies as hierarchical instances, so that each copy's
# SPEF can be read under its instance path.
set link_options [expr {$view eq "flat" ? "-hier" : ""}]
if {[catch { link_design {*}$link_options $design } error]} { stop "link of $design failed ($error, see the log)" }
if {![sta::network_is_linked]} { stop "link of $design failed" }

# Cells without a timing view
# Only taps, fillers and end caps may lack one.
set untimed {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} continue
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} continue
    lappend untimed "[get_full_name $instance] ([$master getName])"
}
if {[llength $untimed]} {
    stop "[llength $untimed] cells have no timing view, first [lindex $untimed 0]"
}

# Partition copies
# The hierarchical link gives each copy after the first a module of its own, named after the copy
# (ctm_partition_u_part1).
set copies {}
if {$view eq "flat"} {
    foreach cell [get_cells *] {
        if {![regexp {^ctm_partition(_|$)} [get_property $cell ref_name]]} continue
        set copy [get_full_name $cell]
        if {![llength [get_cells -quiet $copy/*]]} { stop "$copy is linked empty" }
        lappend copies $copy
    }
    set copies [lsort $copies]
    if {![llength $copies]} { stop "the top holds no copy of ctm_partition" }
}

# Parasitics
# Each copy gets the partition's own SPEF under its instance path.
set spef_reads {}
switch $view {
    flat {
        if {$top_spef ne ""} { lappend spef_reads {} $top_spef }
        if {$part_spef ne ""} {
            foreach copy $copies { lappend spef_reads $copy $part_spef }
        }
    }
    partition { if {$part_spef ne ""} { lappend spef_reads {} $part_spef } }
    top       { if {$top_spef ne ""} { lappend spef_reads {} $top_spef } }
}

proc read_parasitics {} {
    foreach {path file} $::spef_reads {
        set options [expr {$path eq "" ? "" : [list -path $path]}]
        if {[catch { read_spef {*}$options $file } error]} { stop "cannot read $file $options: $error" }
    }
}

read_parasitics

# Constraints
# The SDC's port budgets count from the mean clock arrival at the registers once a tree is built.
# The flag must be set before the SDC is read, and the parasitics must be in by then.
set ::sta_continue_on_error 0
set ::clock_tree_built 1
if {[catch { read_sdc $sdc } error]} { stop "constraints $sdc stop at an error: $error" }
if {![llength [all_clocks]]} { stop "$sdc defines no clock" }
set_propagated_clock [all_clocks]

# SRAM derates of the partition
# The top's SDC sees the partition as a block, so in the flat view the SRAMs inside it would get
# only the derate of the cells. We take the lines that derate them from the partition's own SDC.
# A flight file sources its base file, whose lines are read in its place.
proc sdc_lines {path} {
    set file [open $path]
    set lines {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^source\s+(constraints/\S+)} $line -> included]} {
            if {![file readable $included]} { stop "$path sources $included, which cannot be read" }
            lappend lines {*}[sdc_lines $included]
        } else {
            lappend lines $line
        }
    }
    close $file
    return $lines
}

if {$view eq "flat"} {
    set derates [lsearch -all -inline -regexp [sdc_lines $part_sdc] {^set_timing_derate .*get_lib_cells}]
    if {![llength $derates]} { stop "$part_sdc derates no library cell" }
    foreach line $derates {
        if {[catch { eval $line } error]} { stop "$part_sdc: $line: $error" }
    }
}

# Read the parasitics again, because a set_load after read_spef is timed wrongly until the
# SPEF is read once more.
read_parasitics

# Annotation
# Every driver without parasitics, or with loads left out of its network, is counted against the
# SPEF that should hold it: the copy's own for a pin under a copy, else the level's own. A driver
# with no load, such as an unused carry output, has no wire to extract and is not counted.
proc load_count {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set port [get_ports -quiet $name]
        if {![llength $port]} { stop "report_parasitic_annotation names $name, which the design lacks" }
        set pin [sta::get_port_pin $port]
    }
    set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
    if {$net eq "NULL"} { return 0 }
    llength [sta::net_load_pins $net]
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set annotation_file [open $session_dir/annotation.rpt w]
foreach {path file} $spef_reads {
    puts $annotation_file "read $file [expr {$path eq "" ? "" : "under $path"}]"
}
if {![llength $spef_reads]} { puts $annotation_file "no SPEF read" }
puts $annotation_file $text
close $annotation_file

set spef_names [expr {$view eq "flat" ? [concat top $copies] : [list $view]}]
set unannotated [dict create]
foreach name $spef_names { dict set unannotated $name 0 }
set first_unannotated [dict create]
set unloaded 0
set listed 0
set found 0
foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
        incr found $count
    } elseif {[regexp {^\s+(\S+)} $line -> pin]} {
        incr listed
        if {[load_count $pin] == 0} {
            incr unloaded
            continue
        }
        set owner [lindex $spef_names 0]
        if {$view eq "flat" && [regexp {^([^/]+)/} $pin -> head] && $head in $copies} { set owner $head }
        dict incr unannotated $owner
        if {![dict exists $first_unannotated $owner]} { dict set first_unannotated $owner $pin }
    } else {
        stop "report_parasitic_annotation printed a line that the check does not read: $line"
    }
}
if {$listed != $found} { stop "report_parasitic_annotation counts $found drivers but lists $listed" }
set annotation_file [open $session_dir/annotation.rpt a]
puts $annotation_file "$unloaded of the $found drive no load and are not counted."
close $annotation_file

set annotation_faults {}
dict for {name count} $unannotated {
    if {$count > $allowance} {
        lappend annotation_faults "$count drivers of $name unannotated, allowance $allowance (first [dict get $first_unannotated $name])"
    }
}
