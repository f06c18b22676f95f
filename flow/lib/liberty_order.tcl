# a Liberty model's text with the timing groups of each pin sorted by related_pin, timing_type and timing_sense,
# then by their whole text, because write_timing_model lists them in the order of its clock edges in memory,
# which differs between builds of the same database. Other groups that repeat under one parent (types, table
# templates) are sorted by their text as well, but pins and buses keep the port order of the netlist. Each kind
# of group keeps the places that its groups held among the attributes, and no line is changed
proc liberty_in_order {text} {
    # groups by brace matching, one line opening and one closing each
    set stack [list [list {} {}]]
    set number 0
    foreach line [split $text \n] {
        incr number
        if {[regexp {^\s*\w+\s*\([^{}]*\)\s*\{\s*$} $line]} {
            lappend stack [list $line {}]
        } elseif {[regexp {^\s*\}\s*$} $line]} {
            if {[llength $stack] < 2} {
                fail "liberty line $number closes a group that is not open"
            }
            lassign [lindex $stack end] head items
            set stack [lrange $stack 0 end-1]
            lset stack end 1 end+1 [list group [list $head $items $line]]
        } elseif {[regexp {[{}]} $line]} {
            fail "liberty line $number has a brace outside the first and last line of a group: $line"
        } else {
            lset stack end 1 end+1 [list line $line]
        }
    }
    if {[llength $stack] > 1} {
        fail "liberty text ends inside [expr {[llength $stack] - 1}] groups, the innermost [string trim [lindex $stack end 0]]"
    }

    set groups [lsearch -all -inline -index 0 [lindex $stack 0 1] group]
    if {[llength $groups] != 1 || ![regexp {^library\s*\(} [lindex $groups 0 1 0]]} {
        fail "liberty text holds [llength $groups] groups at the top, not one library"
    }
    set cells 0
    foreach item [lindex $groups 0 1 1] {
        if {[lindex $item 0] eq "group" && [regexp {^\s*cell\s*\(} [lindex $item 1 0]]} {
            incr cells
        }
    }
    if {!$cells} {
        fail "liberty library holds no cell"
    }

    set ordered [join [liberty_lines_in_order [lindex $stack 0 1]] \n]

    # every line kept exactly once
    if {[lsort [split $ordered \n]] ne [lsort [split $text \n]]} {
        fail "liberty lines were lost or repeated in sorting"
    }
    return $ordered
}

proc liberty_lines_in_order {items} {
    set places [dict create]
    set bodies {}
    set keys {}
    foreach item $items {
        lassign $item type content
        if {$type eq "line"} {
            lappend bodies [list $content]
            lappend keys {}
            continue
        }

        lassign $content head children close
        set body [concat [list $head] [liberty_lines_in_order $children] [list $close]]
        set key {}
        foreach attribute {related_pin timing_type timing_sense} {
            set pattern [format {^\s*%s\s*:\s*"?([^";]*)} $attribute]
            set value ""
            foreach child $children {
                if {[lindex $child 0] eq "line" && [regexp $pattern [lindex $child 1] -> value]} {
                    break
                }
            }
            lappend key [string trim $value]
        }
        lappend key [join $body \n]
        regexp {^\s*(\w+)} $head -> kind
        if {$kind ni {pin bus}} {
            dict lappend places $kind [llength $bodies]
        }
        lappend bodies $body
        lappend keys $key
    }

    # successive stable sorts, the first key last
    dict for {kind indices} $places {
        set entries {}
        foreach index $indices {
            lappend entries [list [lindex $keys $index] [lindex $bodies $index]]
        }
        foreach field {3 2 1 0} {
            set entries [lsort -ascii -index [list 0 $field] $entries]
        }
        foreach index $indices entry $entries {
            lset bodies $index [lindex $entry 1]
        }
    }
    set lines {}
    foreach body $bodies {
        lappend lines {*}$body
    }
    return $lines
}
