# After detailed placement

# Connect the supplies of the cells that repair added
global_connect
