include = ["signoff/pcg.limits.toml", "signoff/pcg_common.toml"]
design = "design.json"

# the build folder of make's BUILD, for runs on another build: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/pcg.v"
def = "$build/flow/results/final.def"
gds = "$build/flow/results/final.gds"

# the project's own checks, each seen to fail on a planted fault
[[fault]]
name = "fourstate_unreset_valid"
patch = "tests/cases/fourstate_unreset_valid.patch"
command = "make fourstate"
says = "FOURSTATE FAIL"
