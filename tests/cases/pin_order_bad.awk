# The engine's abstract with the pins in_ready and in_valid swapped
/^  PIN in_ready$/ { held = 1 }
held { block = block $0 "\n"; if ($0 ~ /^  END in_ready$/) held = 0; next }
{ print }
/^  END in_valid$/ { printf "%s", block; swapped = 1 }
END { exit !swapped }
