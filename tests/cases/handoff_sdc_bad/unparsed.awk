# the first endpoint slack, in words
BEGIN { FS = OFS = "\t" }
!found && $1 == "slack" { $5 = "about zero"; found = 1 }
{ print }
END { if (!found) exit 1 }
