# Output ports whose nets a register or a partition pin drives directly get a buffer of their own
proc buffer_unbuffered_outputs {pattern} {
  set block [ord::get_db_block]
  set added 0
  foreach port [get_ports $pattern] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set name [string map {[ _ ] {}} [get_full_name $port]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name port_buffer_$name -net_name port_buffer_net_$name

    # The buffer drives the port alone, and the other loads go back to the driver's net.
    set buffer NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] } }
    set source [[$buffer findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $source
    }
    incr added
  }
  puts "port_buffers.tcl: $added output ports of $pattern buffered"
}
