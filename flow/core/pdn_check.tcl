# Cells are not placed yet, so only taps, macros and straps are judged here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
