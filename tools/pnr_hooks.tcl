# Router settings

# Keep the normal effort, so that runs repeat at a fixed cost
set_effort normal
