# STRICT SDC
# OpenSTA only warns on a query that matches nothing, so the messages are captured and any such warning stops the stage.
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp -nocase -line {^\[?(warning|error).*(not found|no valid objects)} $sdc_messages]} {
  error "$::env(FLOW_SDC) names objects that are not in the design"
}
