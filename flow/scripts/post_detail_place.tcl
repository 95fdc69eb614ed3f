# Port buffers and repair cells are added after the grid, so join their supply pins
global_connect
