# Every clock pin taken at its clock's full rate, as if each clock gate were held open. Opening
# the gates in the cell models instead breaks the bench, since some gates hold data.
set clock_pins [get_pins -hierarchical -filter "is_clock == 1 && is_hierarchical == 0" *]
puts "clocks_running: [llength $clock_pins] clock pins at the full rate"
set_power_activity -pins $clock_pins -activity 2 -duty 0.5
