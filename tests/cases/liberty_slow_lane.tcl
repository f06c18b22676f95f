# a copy of a liberty model with 0.3 ns added to every delay of the dac_data[3] arc
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set start [string first {pin("dac_data[3]")} $text]
set end [string first "    pin(" $text [expr {$start + 1}]]
if {$start < 0 || $end < 0} {
    error "no dac_data\[3\] pin in $source"
}
set pin [string range $text $start [expr {$end - 1}]]
set edited ""
set position 0
foreach {match values} [regexp -all -inline -indices {cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]+"\);\s*values\("([^"]+)"\)} $pin] {
    lassign $values first last
    set slower [join [lmap value [split [string range $pin $first $last] ,] { format %.5f [expr {[string trim $value] + 0.3}] }] ,]
    append edited [string range $pin $position [expr {$first - 1}]] $slower
    set position [expr {$last + 1}]
}
if {$edited eq ""} {
    error "no delay table on dac_data\[3\] in $source"
}
append edited [string range $pin $position end]

set file [open $target w]
puts -nonewline $file [string replace $text $start [expr {$end - 1}] $edited]
close $file
