# ============================================================================
# corner_libraries.tcl
# Cell and SRAM libraries of one corner
# ============================================================================

set platform   $::env(PLATFORM_DIR)
set corner     $::env(CORNER)
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram_256x64"}]

if {![dict exists {ss SS tt TT ff FF} $corner]} {
  error "corner must be ss, tt or ff, not $corner"
}
set corner_tag [dict get {ss SS tt TT ff FF} $corner]

# Every threshold is read, so that a level links whichever the flow chose.
# Where the kit holds two dates of one library, the older is the one that
# the platform's flow reads.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]]
    if {![llength $found]} {
      error "no $group $vt library at $corner_tag"
    }
    read_liberty [lindex $found 0]
  }
}

# The SRAM has a typical view only, which the constraints derate
read_liberty $platform/lib/NLDM/$sram_macro.lib
