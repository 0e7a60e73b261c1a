# Barred cells

# Bar the platform's cells before the floorplan's timing repair, which does
# not load the list itself.
set_dont_use $::env(DONT_USE_CELLS)
