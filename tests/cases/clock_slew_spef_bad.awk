# every capacitance of the lane's clk port net a thousand times over
BEGIN { factor = 1000 }

/^\*[0-9]+ clk$/ && !name_found { name = $1; name_found = 1 }

$1 == "*D_NET" { in_net = ($2 == "clk" || $2 == name); section = "" }
$1 == "*END" { in_net = 0 }
in_net && /^\*[A-Z]/ { section = $1 }

in_net && $1 == "*D_NET" { $3 = $3 * factor; edited++ }
in_net && section == "*CAP" && /^[0-9]/ { $NF = $NF * factor; edited++ }

{ print }

END { if (!edited) { print "clock_slew_spef_bad: no net clk" > "/dev/stderr"; exit 1 } }
