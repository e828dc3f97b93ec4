# Opens, dead ends and rings of the ECO's wiring, by laypnr's own check
set wiring_faults [check_wiring]
