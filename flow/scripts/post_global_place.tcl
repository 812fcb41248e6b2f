# Global placement hook

# Stitch the chains by location once the cells have places
if {$::env(PSI_SCAN)} {
  source $::env(PSI_ROOT)/flow/scripts/scan_stitch.tcl
}
