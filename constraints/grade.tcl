# -----------------------------------------------------------------------------
# grade.tcl : clock periods and port budgets of each speed grade
# -----------------------------------------------------------------------------

# One layout serves both grades (Rolleston-DLP Specification, section 16). The
# layout flow and every sign-off mode name the grade in DLP_GRADE, as a Tcl or
# an environment variable. There is no default: a session that names no grade
# stops here.
if {[info exists ::DLP_GRADE]} {
    set dlp_grade $::DLP_GRADE
} elseif {[info exists ::env(DLP_GRADE)]} {
    set dlp_grade $::env(DLP_GRADE)
} else {
    error "grade.tcl: DLP_GRADE is not set (150 or 175)"
}

# clk_core's period is rounded down by a picosecond where the divided clocks
# would otherwise exceed their limits, and the divided periods are exact
# multiples so that the timer finds the common edges. Budgets in ns, from the
# specification's budget tables (section 10.5 for 150 MHz, section 16.3 for
# 175 MHz).
switch -- $dlp_grade {
    150 {
        set dlp_period(core)        6.666
        # Partition ports: the top's share of each transport path, the reset
        # release's share, and the neighbour exchange's two ends
        set dlp_budget(transport)   4.0
        set dlp_budget(reset)       3.5
        set dlp_budget(nbr_in)      1.7
        set dlp_budget(nbr_out)     5.0
        # Scan ports: 45% of the period at the partition, 40% at the top
        set dlp_budget(part_scan)   3.001
        set dlp_budget(top_scan)    2.667
        # Top bounds within one clk_core period: APB request into clk_core,
        # asynchronous reset pins, lockup latch hops
        set dlp_budget(apb_request) 6.0
        set dlp_budget(reset_pin)   5.0
        set dlp_budget(lockup)      6.0
    }
    175 {
        set dlp_period(core)        5.714
        set dlp_budget(transport)   3.4
        set dlp_budget(reset)       2.4
        set dlp_budget(nbr_in)      1.7
        set dlp_budget(nbr_out)     4.04
        set dlp_budget(part_scan)   2.572
        set dlp_budget(top_scan)    2.286
        set dlp_budget(apb_request) 5.0
        set dlp_budget(reset_pin)   4.5
        set dlp_budget(lockup)      5.0
    }
    default {
        error "grade.tcl: DLP_GRADE is $dlp_grade, not 150 or 175"
    }
}
set dlp_period(fe)   [expr {4 * $dlp_period(core)}]
set dlp_period(link) [expr {2 * $dlp_period(core)}]
