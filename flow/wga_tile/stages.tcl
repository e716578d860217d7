# Tile lane stages
# endpoint registers of each arithmetic stage of the lanes
set stage_groups {
  multiply_1 {*u_mul.stage_*}
  multiply_2 {*u_mul.product_*}
  prepare    {*u_prepare.*}
  align      {*u_align.*}
  add        {*u_add.*}
  normalize  {*u_normalize.*}
  round      {*g_word*accumulator*}
}
