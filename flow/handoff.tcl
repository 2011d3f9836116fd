set view $env(HANDOFF_VIEW)
set out_dir $env(HANDOFF_DIR)
set top $env(TOP)

# CORNERS
# A timing view is written in a session that holds its own corner alone,
# because with both loaded the fast view gets the slow clock-to-output.
# The layout views take both, as the route stage does, so that the SDC's
# reference register is the one nearest the mean at both corners.
if {[info exists env(FAST_STD_LIBS)]} {
    set fast_libs [concat $env(FAST_STD_LIBS) $env(FAST_DRIVER_LIB)]
} else {
    set fast_libs [string map {_SS_ _FF_} [concat $env(STD_LIBS) $env(DRIVER_LIB)]]
}
set corner_libs [dict create \
    slow [concat $env(STD_LIBS) $env(DRIVER_LIB) $env(MACRO_LIBS)] \
    fast [concat $fast_libs $env(MACRO_LIBS)]]
if {$view in {layout shift}} {
    set corners {slow fast}
} elseif {[dict exists $corner_libs $view]} {
    set corners [list $view]
} else {
    error "handoff: HANDOFF_VIEW is $view, not slow, fast, layout or shift"
}
define_corners {*}$corners
foreach corner $corners {
    foreach library [dict get $corner_libs $corner] {
        read_liberty -corner $corner $library
    }
}

# FINAL DATABASE
# Parasitics come before the constraints, so that the port budgets are
# taken from the mean clock arrival of the extracted tree.
read_db $env(FINAL_DATABASE)
foreach corner $corners {
    read_spef -corner $corner $env(FINAL_SPEF)
}

# A constraints file may read another one beside it, as the ECO revision's
# reads the base revision's; a copy then holds that file's text in place of
# the line that reads it.
proc sdc_text {path} {
    set in [open $path]
    set text [read $in]
    close $in
    set pattern {^source \[file join \[file dirname \[info script\]\] (\S+)\]$}
    while {[regexp -line $pattern $text line name]} {
        set start [string first $line $text]
        set inner [sdc_text [file join [file dirname $path] $name]]
        set text [string replace $text $start [expr {$start + [string length $line] - 1}] $inner]
    }
    return $text
}

set ::clock_tree_built 1
# Timing views are written without the input driver, which a timing model
# counts into every arc through the clock port. They read a copy of the
# function-mode constraints without its one set_driving_cell line, written
# beside the views.
set sdc_file $env(FUNC_SDC)
if {$view eq "shift"} {
    set sdc_file $env(SHIFT_SDC)
} elseif {$view ne "layout"} {
    set text [sdc_text $env(FUNC_SDC)]
    set count [regsub -all -line {^set_driving_cell .*$} $text {# set_driving_cell is left out of a timing view} text]
    if {$count != 1} {
        error "handoff: $env(FUNC_SDC) holds $count set_driving_cell lines, not one"
    }
    set sdc_file $out_dir/${view}_view.sdc
    set out [open $sdc_file w]
    puts -nonewline $out $text
    close $out
}
read_sdc $sdc_file

# VIEWS
if {$view eq "layout"} {
    write_sdc $out_dir/${top}_func.sdc
    write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
} elseif {$view eq "shift"} {
    write_sdc $out_dir/${top}_shift.sdc
} else {
    write_timing_model -corner $view -library_name ${top}_$view $out_dir/${top}_$view.lib
}
