# SETUP CHECK
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages
if {[regexp {Warning} $setup_messages]} {
  error "check_setup found unclocked or unconstrained timing points"
}
