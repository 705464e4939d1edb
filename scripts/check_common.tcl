set check_root [file normalize [file join [file dirname [info script]] ..]]

proc check_setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# RESULT LINES
set check_failures 0

proc check_line {passed text} {
    global check_failures
    if {$passed} {
        puts "ok    $text"
    } else {
        puts "FAIL  $text"
        incr check_failures
    }
}

proc check_note {text} {
    puts "note  $text"
}

proc check_finish {name} {
    global check_failures
    if {$check_failures} {
        puts "$name: $check_failures failed"
        puts FAIL
        exit 1
    }
    puts PASS
    exit 0
}

# A script error must never end in a pass, so every check body runs here.
proc check_guarded {name body} {
    if {[catch {uplevel #0 $body} message]} {
        check_line 0 "$name cannot run: $message"
        puts FAIL
        exit 1
    }
}

# INPUTS
proc check_database {} {
    if {![info exists ::env(IN)]} {
        error "no database, set IN"
    }
    if {![file isfile $::env(IN)]} {
        error "no database $::env(IN)"
    }
    return $::env(IN)
}

proc check_routed {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# CORNER SESSION
set check_roles {SS slow TT typical FF fast}

proc check_load_corner {corner mode} {
    global check_roles check_root
    if {![dict exists $check_roles $corner]} {
        error "unknown corner $corner"
    }
    if {$mode ni {func shift}} {
        error "unknown mode $mode"
    }
    set sdc [file join $check_root constraints $mode.sdc]

    # longlife.tcl takes the corner from the environment, one corner a session.
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_ROLE) [dict get $check_roles $corner]

    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_db [check_database]
    source $::env(PLATFORM_DIR)/setRC.tcl

    set ::clock_tree_built 1
    read_sdc $sdc

    set block [ord::get_db_block]
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        if {![file isfile $::env(SPEF)]} {
            error "no SPEF $::env(SPEF)"
        }
        read_spef $::env(SPEF)
        check_note "$corner $mode: parasitics from $::env(SPEF)"
    } elseif {[check_routed $block]} {
        error "routed database without SPEF"
    } else {
        estimate_parasitics -placement
        check_note "$corner $mode: parasitics estimated from the placement, no SPEF"
    }
}

# SESSIONS
# Every corner runs in a session of its own, because several corners in one
# session mix their clock latencies. The parent only gathers the results.
proc check_sessions {script sessions} {
    set openroad [info nameofexecutable]
    set threads [check_setting CHECK_THREADS 4]
    set work [file join [check_setting CHECK_WORK build/checks] logs]
    file mkdir $work

    # A routed database without SPEF is extracted once, here.
    if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
        if {[ord::get_db_block] eq "NULL"} {
            read_db [check_database]
        }
        if {[check_routed [ord::get_db_block]]} {
            set ::env(SPEF) [file join $work [file rootname [file tail $::env(IN)]].spef]
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
            write_spef $::env(SPEF)
            check_note "routed database without SPEF, extracted with the kit rules into $::env(SPEF)"
        }
    }

    foreach {corner mode} $sessions {
        set log [file join $work [file rootname [file tail $script]]_${corner}_$mode.log]
        set ::env(CHECK_CORNER) $corner
        set ::env(CHECK_MODE) $mode
        set status [catch {exec $openroad -exit -no_init -threads $threads $script >& $log} message]
        set result ""
        set failed 0
        set channel [open $log]
        while {[gets $channel line] >= 0} {
            if {[regexp {^(ok|FAIL|note) } $line]} {
                puts $line
                if {[string match FAIL* $line]} {
                    incr failed
                }
            } elseif {$line in {PASS FAIL}} {
                set result $line
            }
        }
        close $channel
        incr ::check_failures $failed
        if {$result eq ""} {
            check_line 0 "$corner $mode session ended without a result, see $log"
        } elseif {$status && !$failed} {
            check_line 0 "$corner $mode session: $message"
        }
    }
    unset ::env(CHECK_CORNER) ::env(CHECK_MODE)
}
