# the functional constraints with one exception planted on a macro address pin: scripts/macro_pins.py
# --exceptions must report it
source [file join [file dirname [info script]] .. .. constraints func.sdc]
set_max_delay 20.0 -to [get_pins {u_core/g_bank[0].u_bank/u_sram/u_macro/A_ADDR[3]}]
