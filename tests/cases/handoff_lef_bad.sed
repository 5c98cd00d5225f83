# The engine's abstract without the pin in_valid
/^  PIN in_valid$/,/^  END in_valid$/d
