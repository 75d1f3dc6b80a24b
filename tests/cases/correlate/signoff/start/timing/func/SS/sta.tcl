set ::so::vars [list "SIGNOFF_CORNER" "SS" "SIGNOFF_ROLE" "slow" "SIGNOFF_MODE" "func"]
