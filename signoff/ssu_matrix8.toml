include = "signoff/ssu.limits.toml"
# The design at MATRIX_SLOTS 8, on the checks that need only the sources. The layout and every
# later check are built at 16, in ssu.toml. make function-matrix8 writes the description.
design = "build/ssu_matrix8/design.json"

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]
