# Test enable of the clock gates: SCE on scan_en

source flow/config.tcl
source flow/libraries.tcl
set out build/flow/scan

read_db $out/$top.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Synthesis ties an inferred gate's SCE low, which would stop the scan clock of every bank whose enable is
# low after reset. Each gate's SCE moves to scan_en, and a tie cell left without loads goes.
set moved 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} { dict set ties [$net getName] $net }
    $pin disconnect
    $pin connect $scan_enable
    incr moved
}

set removed 0
dict for {name net} $ties {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
        incr removed
    }
    odb::dbNet_destroy $net
}

set gates 0
set on_enable 0
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    incr gates
    if {[[$inst findITerm SCE] getNet] eq $scan_enable} { incr on_enable }
}
if {$on_enable != $gates} {
    error "gate test enable: $on_enable of $gates gates have SCE on scan_en"
}
puts "gate test enable: $moved gates moved to scan_en, $removed tie cells removed, $gates gates on scan_en"
set file [open $out/gate_test_enable.txt w]
puts $file "$gates gates, $moved moved to scan_en, $removed tie cells removed"
close $file

write_db $out/$top.odb
write_def $out/$top.def
