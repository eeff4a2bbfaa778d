# worst slacks of a session below zero, and bc_valid of every instance late at its pin
s/^slack\tsetup\t.*/slack\tsetup\t-1.500/
s/^slack\thold\t.*/slack\thold\t-0.400/
s/^\(pin\tu_chain[0-3]\tbc_valid\tinput\t\)[^\t]*/\19.000/
