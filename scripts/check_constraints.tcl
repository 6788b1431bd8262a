# A mode's constraints on the placed lane: every object they name must exist
# Reads CHECK_ODB and CHECK_SDC. Timing in scan shift is judged at sign-off, because OpenSTA
# passes no clock through a clock gate whose SE is held at 1.

read_db $::env(CHECK_ODB)
source flow/kit.tcl
read_constraints $::env(CHECK_SDC)
puts "$::env(CHECK_SDC): every object found"
