# ----------------------------------------------------------------------------
# spef.tcl : parasitics of a routed level at one corner
# ----------------------------------------------------------------------------

source flow/common/settings.tcl

set corner     $::env(CORNER)
set spef_file  $::env(SPEF_FILE)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]

read_db $::env(LAYOUT_DB)

read_corner_parasitics $corner $spef_file

# The extractor writes the time of extraction into the header. It is set to
# SOURCE_DATE_EPOCH, or else to 1970-01-01 00:00:00 UTC, so that a rebuild of
# the same layout gives the same bytes.
set seconds [expr {[info exists ::env(SOURCE_DATE_EPOCH)] ? $::env(SOURCE_DATE_EPOCH) : 0}]
set date [clock format $seconds -format {%H:%M:%S %A %B %d, %Y} -gmt 1]
set in [open $spef_file r]
set text [read $in]
close $in
if {[regsub {\*DATE "[^"\n]*"} $text "*DATE \"$date\"" text] != 1} {
  error "no *DATE line in $spef_file"
}
set out [open $spef_file w]
puts -nonewline $out $text
close $out

puts "SPEF $corner capacitance x[dict get $rcx_corner_scale $corner] nets [llength [[ord::get_db_block] getNets]]"
