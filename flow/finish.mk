# Finishing settings

# No metal density fill: the block's density is judged where it is placed
export USE_FILL = 0
