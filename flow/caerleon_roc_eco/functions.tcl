# ----------------------------------------------------------------------------
# functions.tcl
# Logic functions of nets, by bit-parallel evaluation of their fan-in
# ----------------------------------------------------------------------------

# A net's function is evaluated over a set of patterns at once: each net
# carries one integer whose bit j is its value in pattern j. Named input
# nets take given patterns, every other register output, port or macro pin
# a random one, and each combinational cell computes its output from its
# Liberty function.

namespace eval fn {
    variable width  0
    variable mask   0
    variable values {}
    variable driven {}
}

# Output pin of the combinational cell that drives a net, or "" where a
# register, macro, tie or port drives it
proc fn::combinational_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                return ""
            }
            set function [fn::pin_function $iterm]
            if {$function eq "" || ![llength [fn::function_inputs $function]]} {
                return ""
            }
            return $iterm
        }
    }
    return ""
}

proc fn::pin_function {iterm} {
    set master [[$iterm getInst] getMaster]
    set pins [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
    if {![llength $pins]} {
        return ""
    }
    return [get_property [lindex $pins 0] function]
}

proc fn::function_inputs {function} {
    lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
}

# 1 or 0 for a net that a tie cell drives, else ""
proc fn::constant_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set function [fn::pin_function $iterm]
            if {$function in {0 1}} {
                return $function
            }
        }
    }
    return ""
}

# Nets of the combinational fan-in of a net, the net itself included, up to
# registers, ports and macros
proc fn::fanin_nets {net} {
    set seen [dict create]
    set open [list $net]
    while {[llength $open]} {
        set open [lassign $open current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        set driver [fn::combinational_driver $current]
        if {$driver eq ""} continue
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend open [$iterm getNet]
            }
        }
    }
    dict keys $seen
}

# Patterns: the given input nets take every combination of their values,
# repeated REPEATS times, and all other sources random values fixed by SEED
proc fn::begin {inputs repeats seed} {
    variable width
    variable mask
    variable values
    set count [llength $inputs]
    set width [expr {$repeats << $count}]
    set mask  [expr {(1 << $width) - 1}]
    set values [dict create]
    expr {srand($seed)}
    set index 0
    foreach net $inputs {
        set bits ""
        for {set pattern [expr {$width - 1}]} {$pattern >= 0} {incr pattern -1} {
            append bits [expr {($pattern >> $index) & 1}]
        }
        dict set values $net [expr "0b$bits"]
        incr index
    }
}

proc fn::random_value {} {
    variable width
    set value 0
    for {set done 0} {$done < $width} {incr done 30} {
        set value [expr {($value << 30) | int(rand() * (1 << 30))}]
    }
    return [expr {$value & ((1 << $width) - 1)}]
}

# Value of a net over the patterns
proc fn::value {net} {
    variable values
    variable mask
    if {[dict exists $values $net]} {
        return [dict get $values $net]
    }
    set driver [fn::combinational_driver $net]
    set constant [fn::constant_of $net]
    if {$constant ne ""} {
        set value [expr {$constant ? $mask : 0}]
    } elseif {$driver eq ""} {
        set value [fn::random_value]
    } else {
        set function [fn::pin_function $driver]
        set expression [string map {! ~ * & + |} $function]
        foreach pin [fn::function_inputs $function] {
            set input [[$driver getInst] findITerm $pin]
            set operand [fn::value [$input getNet]]
            regsub -all "\\m$pin\\M" $expression "($operand)" expression
        }
        set value [expr "($expression) & $mask"]
    }
    dict set values $net $value
    return $value
}

# Nets among CANDIDATES whose value equals TARGET, or its complement where
# POLARITY is "either". Each match is a list: net, "true" or "inverted".
proc fn::matches {candidates target {polarity same}} {
    variable mask
    set found {}
    foreach net $candidates {
        set value [fn::value $net]
        if {$value == $target} {
            lappend found [list $net true]
        } elseif {$polarity eq "either" && $value == ($target ^ $mask)} {
            lappend found [list $net inverted]
        }
    }
    return $found
}

# A target over the patterns, from a Tcl expression of the pattern's input
# values: the expression sees the array "in" indexed by input position.
proc fn::target {inputs expression} {
    variable width
    set count [llength $inputs]
    set target 0
    for {set pattern 0} {$pattern < $width} {incr pattern} {
        for {set index 0} {$index < $count} {incr index} {
            set in($index) [expr {($pattern >> $index) & 1}]
        }
        if $expression {
            set target [expr {$target | (1 << $pattern)}]
        }
    }
    return $target
}
