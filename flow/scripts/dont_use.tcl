# The floorplan's timing repair runs before the stock flow sets its dont-use
# list, so a kit's barred cells are set apart here first.
set_dont_use $::env(DONT_USE_CELLS)
