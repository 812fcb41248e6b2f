# Floorplan hook

# Swap in scan flops before the power grid exists, because scan_replace crashes on IHP after it
if {$::env(PSI_SCAN)} {
  source $::env(PSI_ROOT)/flow/scripts/scan_replace.tcl
}

source $::env(PSI_ROOT)/flow/scripts/floorplan.tcl
