# ============================================================================
# scan_replace.tcl
# Swap every flip-flop for its scan twin
# ============================================================================

# The kit's scan flop (SDFH, SDFL) has the plain flop's CLK, D and QN pins
# and adds SE and SI. SI stays open until the chains are stitched after
# global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_replace.tcl: no net scan_en"
}

set swapped   0
set unchanged {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^(DFF|SDF|ICG|DHL|DLL)} $master_name]} {
        continue
    }
    if {[string match SDF* $master_name]} {
        continue
    }
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name - edge drive suffix]} {
        lappend unchanged "[$inst getName] ($master_name)"
        continue
    }
    set scan_master [$db findMaster "SDF${edge}x${drive}_$suffix"]
    if {$scan_master eq "NULL"} {
        error "scan_replace.tcl: no scan twin SDF${edge}x${drive}_$suffix"
    }

    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Latches and clock gates are not scanned; anything else sequential is an error.
set stray {}
foreach entry $unchanged {
    if {![regexp {\((ICG|DHL|DLL)} $entry]} {
        lappend stray $entry
    }
}
if {[llength $stray] > 0} {
    error "scan_replace.tcl: flops without a scan twin: [lrange $stray 0 9]"
}
puts "scan_replace.tcl: $swapped flops swapped, [llength $unchanged] clock gates and latches left"
