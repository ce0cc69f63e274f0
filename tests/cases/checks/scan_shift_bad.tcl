# Chains 0 and 1 crossed at their first flops, past the input and hold buffers
# (the routed bank has more than four behind scan_in[0])
proc first_scan_pin {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set step 0} {$step < 64} {incr step} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} break
    }
    if {[[$load getMTerm] getName] eq "SI"} {
      return $load
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
  utl::error FLW 990 "No scan flop found behind $port."
}

set first [first_scan_pin "scan_in\[0\]"]
set second [first_scan_pin "scan_in\[1\]"]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
