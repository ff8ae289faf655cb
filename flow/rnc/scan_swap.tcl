# ============================================================================
# scan_swap.tcl : top-level flops rebuilt as scan flops
# ============================================================================

source $::env(ROOT_DIR)/flow/common/scan_swap.tcl

# The reset synchronizers' flops have an asynchronous clear and no scan
# twin. test_mode bypasses them, so they stay plain and off the chains. Any
# other flop left plain stops the flow.
set exempt 0
foreach line $unscanned {
  regexp {^(\S+) \(} $line -> name
  if {![string match $::env(SCAN_EXEMPT) $name]} {
    utl::error FLW 941 "flop without a scan twin outside $::env(SCAN_EXEMPT): $line"
  }
  incr exempt
}
puts "Scan swap: $exempt reset synchronizer flops stay plain ($::env(SCAN_EXEMPT))"
