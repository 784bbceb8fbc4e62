# the first port of the first late input group, 20 ps later
!found && /^set_input_delay [-0-9.]+ .* -max .*\[get_ports \{/ {
  match($0, /\[get_ports \{[^ }\\]+/)
  port = substr($0, RSTART + 12, RLENGTH - 12)
  late = sprintf("set_input_delay %.4f -clock [get_clocks {clk}] -max [get_ports {%s}]", $2 + 20, port)
  found = 1
}
{ print }
END {
  if (!found) exit 1
  print late
}
