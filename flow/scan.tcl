# ====================================================================
# scan.tcl
# Swap every flop for its scan twin
# ====================================================================

set previous_stage 2_macros
source flow/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# The OpenROAD scan commands fail on ASAP7, so the swap is done in the
# database. Each DFFHQNxN becomes the SDFHxN of the same threshold
# voltage under the same name, with SE on the scan enable port. SI is
# held on the scan enable net too, which is constant in each mode and
# needs no tie net of its own, until the chains are stitched after a
# first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach flop [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_\w+)$} [[$flop getMaster] getName] -> size flavor]} continue
    set name [$flop getName]
    $flop rename ${name}.plain
    set twin [odb::dbInst_create $block [$db findMaster SDFH$size$flavor] $name]
    foreach pin {CLK D QN} {
        set net [[$flop findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    [$twin findITerm SI] connect $scan_enable
    odb::dbInst_destroy $flop
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain }
}
puts "scan: $swapped flops swapped, $plain left without a scan twin"
if {$plain} {
    error "flops without a scan twin are left"
}

write_db  $results/3_scan.odb
write_def $results/3_scan.def
