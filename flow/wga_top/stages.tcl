# Top regeneration stages
# endpoint registers of each arithmetic stage of the three pipelines
set stage_groups {
  fixed      {*u_regen_r*fixed_*}
  delta      {*u_regen_r*delta*}
  scale      {*u_regen_r*scaled_*}
  power      {*u_regen_r*power_*}
  interpolate {*u_regen_r*interp_*}
  mantissa   {*u_regen_r*mantissa*}
  normalize  {*u_regen_r*norm_*}
  round      {*u_regen_r*lane_g*}
}
