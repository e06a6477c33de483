# LANDSCAPE OUTLINE
# Release 3.0's outline, 267.246 um wide and 190.890 um tall, with the pins,
# macros and regions of release 1.1's plan.

# The outline was frozen at RTL freeze from the 52% sizing of that synthesis:
# 691 rows and 4,869 sites give a die of exactly 1.4:1.
set frozen_die {267.246 190.890}
set core_aspect 1.4                ;# width over height, for the sizing report
set pin_table [file join [file dirname [info script]] pins.tcl]

# Macro arrangement of the plan, drawn on a core 220 um wide. Each entry gives
# the instance pattern, orientation, and x and y from the core's lower left as
# expressions of the real core (W, H) and the horizontal scale sx = W / 220.
# Macros on an edge stay on it, and the 21 um channel between line buffers
# keeps its width.
set reference_width 220.0
set macro_plan {
    {*u_signature*u_crc_memory*           MY {0}                   {$H - 84}}
    {*u_encoder_0*u_line_buffer_even*     MY {60 * $sx}            {$H - 84}}
    {*u_encoder_0*u_line_buffer_odd*      R0 {60 * $sx + 38}       {$H - 84}}
    {*u_encoder_0*u_cache_copy_0*         MY {60 * $sx + 54.72}    {$H - 56}}
    {*u_encoder_0*u_cache_copy_1*         MY {60 * $sx + 54.72}    {$H - 28}}
    {*u_encoder_1*u_line_buffer_even*     MY {122 * $sx}           {0}}
    {*u_encoder_1*u_line_buffer_odd*      R0 {122 * $sx + 38}      {0}}
    {*u_encoder_1*u_cache_copy_0*         MY {60 * $sx}            {0}}
    {*u_encoder_1*u_cache_copy_1*         MY {60 * $sx}            {28}}
    {*u_rate*u_queue_memory*              R0 {$W - 16.72}          {0}}
}

# Unit regions as fractions of the core (x0 y0 x1 y1), west to east with the data
set region_plan {
    {input      {u_input.* u_signature.* u_registers.*} {0.00 0.00 0.30 1.00}}
    {scheduler  {u_scheduler.* u_clocking.*}            {0.22 0.30 0.50 0.70}}
    {encoder_0  {*u_encoder_0.*}                        {0.30 0.50 0.75 1.00}}
    {encoder_1  {*u_encoder_1.*}                        {0.30 0.00 0.75 0.50}}
    {rate       {u_rate.*}                              {0.72 0.00 1.00 1.00}}
}

# Trunk taps: the clock tree script stands each region gate at the centre of
# its own leaves, wherever the placement puts them.

# Spare clusters in each region, in proportion to its cells (two at least)
set spare_clusters {
    input     {u_input.* u_signature.*} 6
    registers {u_registers.*}           2
    scheduler {u_scheduler.*}           6
    encoder_0 {*u_encoder_0.*}          13
    encoder_1 {*u_encoder_1.*}          14
    rate      {u_rate.*}                4
}
