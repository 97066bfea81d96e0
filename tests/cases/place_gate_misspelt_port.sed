# Deliberate fault for the placement gate: one port name that matches nothing
s|^set constraint_dir .*|set constraint_dir constraints|
s|smp_valid smp_epoch}|smp_valid smp_epoch smp_epcoh}|
