# The engine's abstract with the clk pin shape moved 1 um north
$0 == "  PIN clk" { inside = 1 }
inside && !moved && $1 == "RECT" {
  printf "        RECT  %s %.3f %s %.3f ;\n", $2, $3 + 1, $4, $5 + 1
  moved = 1
  next
}
$0 == "  END clk" { inside = 0 }
{ print }
END { exit !moved }
