# a copy of a liberty model with 0.3 ns added to every delay of the dac_clk arc
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set start [string first {pin("dac_clk")} $text]
set end [string first "    pin(" $text [expr {$start + 1}]]
if {$start < 0 || $end < 0} {
    error "no dac_clk pin in $source"
}
set pin [string range $text $start [expr {$end - 1}]]
if {![string match {*related_pin : "core_clk";*} $pin]} {
    error "the dac_clk pin in $source has no arc from core_clk"
}
set edited ""
set position 0
foreach {match values} [regexp -all -inline -indices {cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]+"\);\s*values\("([^"]+)"\)} $pin] {
    lassign $values first last
    set later [join [lmap value [split [string range $pin $first $last] ,] { format %.5f [expr {[string trim $value] + 0.3}] }] ,]
    append edited [string range $pin $position [expr {$first - 1}]] $later
    set position [expr {$last + 1}]
}
if {$edited eq ""} {
    error "no delay table on dac_clk in $source"
}
append edited [string range $pin $position end]

set file [open $target w]
puts -nonewline $file [string replace $text $start [expr {$end - 1}] $edited]
close $file
