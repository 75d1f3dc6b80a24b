set ::so::vars [list "SIGNOFF_CORNER" "FF" "SIGNOFF_ROLE" "fast" "SIGNOFF_MODE" "func"]
