# Port buffers and repair cells come after the power grid, so they join the
# supply nets here.
global_connect
