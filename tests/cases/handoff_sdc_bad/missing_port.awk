# every line of the first output port
BEGIN { FS = "\t" }
!port && $1 == "port" && $3 == "output" { port = $2 }
{
  for (field = 2; field <= NF; field++)
    if (port != "" && $field == port) next
  print
}
END { if (!port) exit 1 }
