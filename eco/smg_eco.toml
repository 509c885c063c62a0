include = ["signoff/smg.limits.toml", "signoff/smg_common.toml"]
design = "build/smg_eco/design.json"

[files]
synth = "build/smg_eco/synth/smg.v"
odb = "build/smg_eco/final.odb"
gds = "build/smg_eco/final.gds"

[frozen]
start = "build/smg/final.odb"
keep = ["pins", "outline", "placement", "clock_tree"]
reason = "release 1.3 is a functional ECO on the routed database of release 1.2; it removes the 57 gates of the old session_listed cones that drive nothing and adds 19 flops to the clock tree"
# The gates that the patch leaves driving nothing (the lines 'eco: removing' of the insertion's log), and
# the patch's flops on the tree.
except = [
  "place3476", "_91749_", "_91751_", "_91753_", "_91754_", "_91756_", "_91758_", "_91759_",
  "_91760_", "_91761_", "_91762_", "_91764_", "_91765_", "_91766_", "_91767_", "_91768_",
  "_91769_", "_91770_", "_91771_", "_91772_", "_91774_", "_91775_", "_91777_", "_91778_",
  "_91779_", "_91780_", "_91781_", "_91782_", "_91783_", "_91784_", "_91785_", "_91787_",
  "_91788_", "_91789_", "_91791_", "_91792_", "_91793_", "_91796_", "_91797_", "_91799_",
  "_91800_", "_91802_", "_91803_", "_91806_", "_91807_", "_91809_", "_91810_", "_91812_",
  "_91813_", "_91815_", "_91816_", "_91818_", "_91819_", "_91821_", "_91822_", "_91824_",
  "_91825_",
  "u_config.no_skip*", "u_stream_in.start_no_skip*", "u_stream_in.frame_no_skip*", "u_damage.operation_no_skip*",
]

# The goals were set before the first run, when the patched synthesis had 918 gates in the cones of the 16
# changed and 19 new registers that the release's netlist lacked by structure. With the flops and the
# buffers that repair may add, the patch adds at most 1,000 cells, moves none and reroutes at most 1,600
# nets. Setup and hold keep the team's margins.
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1600

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Mutants are drawn from the modules that the change edits. The others are those of release 1.2, whose
# configuration draws over every module.
[[mutants.keep]]
module = "smg_clock_gate"
reason = "unchanged from release 1.2, whose own configuration draws its mutants"

[[mutants.keep]]
module = "smg_sync_bit"
reason = "unchanged from release 1.2, whose own configuration draws its mutants"

[[mutants.keep]]
module = "smg_reset_sync"
reason = "unchanged from release 1.2, whose own configuration draws its mutants"

[[mutants.keep]]
module = "smg_reset_retime"
reason = "unchanged from release 1.2, whose own configuration draws its mutants"

[[mutants.keep]]
module = "smg_rf_128x64"
reason = "unchanged from release 1.2, whose own configuration draws its mutants"

[[mutants.keep]]
module = "smg_dta"
reason = "unchanged from release 1.2, whose own configuration draws its mutants"

[[mutants.keep]]
module = "smg_classify"
reason = "unchanged from release 1.2, whose own configuration draws its mutants"

[[mutants.keep]]
module = "smg_neighbor"
reason = "unchanged from release 1.2, whose own configuration draws its mutants"

[[mutants.keep]]
module = "smg_validity"
reason = "unchanged from release 1.2, whose own configuration draws its mutants"

[[mutants.keep]]
module = "smg_packer"
reason = "unchanged from release 1.2, whose own configuration draws its mutants"

[[mutants.keep]]
module = "smg_events"
reason = "unchanged from release 1.2, whose own configuration draws its mutants"

[[mutants.keep]]
module = "smg_ring"
reason = "unchanged from release 1.2, whose own configuration draws its mutants"
