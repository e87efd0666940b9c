# laypnr's own options, sourced by the layout scripts that need them

# Clock tree limits: laypnr's builder spends skew on slack unless -max_skew
# bounds it (25 ps, against signoff's 30 ps at port registers), and -max_slew
# aims the leaves at 45 ps, under signoff's 60 ps at the typical corner.
proc tree_limits {} {
  return {-max_skew 25 -max_slew 45}
}
