# PORTRAIT OUTLINE
# Release 3.0's outline turned by 90 degrees for the second tunnel's slot:
# 190.890 um wide and 267.246 um tall (implementation plan, Portrait
# derivative). 262.926 um is not a whole number of rows, so the die and the
# core are set apart: the core is 3,455 sites by 973 rows, 2.160 um inside
# the die on the west, east and south and 2.376 um on the north.
set outline_die {190.890 267.246}
set outline_core {2.160 2.160 188.730 264.870}
set core_aspect [expr {186.570 / 262.710}]
set pin_table [file join [file dirname [info script]] pins_portrait.tcl]

# Macros in three bands (x and y from the core's lower left, W and H the
# core). The north band holds the signature memory at the west end and
# encoder 0's cache copies and line buffers at the east end; the south band
# holds encoder 1's line buffers, its cache copies east of the middle of the
# south edge with their pins to the east, and the rate buffer in the
# south-east corner, and leaves a 17 um gap at the middle of the south edge
# for the clk_core pin, the root gate and the trunk. Every pin edge faces at least 15 um of channel: a memory on the
# west or east core edge turns its pins inwards, and the two line buffers of
# an encoder face each other across 21.28 um. The memories' clock pins lie at
# the top of their pin edge, so the north band's are turned upside down (MX
# and R180), which brings every memory clock pin to the side of its band
# nearest the middle, the trunk and its region gate.
set reference_width 186.570
set macro_plan {
    {*u_signature*u_crc_memory*           R180 {0}                    {$H - 84}}
    {*u_encoder_0*u_cache_copy_0*         MX   {$W - 63.08}           {$H - 84}}
    {*u_encoder_0*u_cache_copy_1*         MX   {$W - 63.08}           {$H - 56}}
    {*u_encoder_0*u_line_buffer_even*     R180 {$W - 54.72}           {$H - 84}}
    {*u_encoder_0*u_line_buffer_odd*      MX   {$W - 16.72}           {$H - 84}}
    {*u_encoder_1*u_line_buffer_even*     MY   {33}                   {0}}
    {*u_encoder_1*u_line_buffer_odd*      R0   {71}                   {0}}
    {*u_encoder_1*u_cache_copy_0*         MY   {105}                  {0}}
    {*u_encoder_1*u_cache_copy_1*         MY   {105}                  {28}}
    {*u_rate*u_queue_memory*              R0   {$W - 16.72}           {0}}
}

# Unit regions as fractions of the core (x0 y0 x1 y1): the input region at
# the pix_ pins on the west of the middle band, the scheduler at the centre,
# each encoder in its outer band with a strip of about 10 um of the middle
# band, and the pacer at the tl_ pins beside the rate buffer.
set region_plan {
    {input      {u_input.* u_signature.* u_registers.*} {0.00 0.32 0.30 0.72}}
    {scheduler  {u_scheduler.* u_clocking.*}            {0.28 0.36 0.62 0.64}}
    {encoder_0  {*u_encoder_0.*}                        {0.25 0.64 0.70 1.00}}
    {encoder_1  {*u_encoder_1.*}                        {0.42 0.00 0.85 0.36}}
    {rate       {u_rate.*}                              {0.70 0.15 1.00 0.62}}
}

# Trunk taps: the clock tree script stands each region gate at the centre of
# its own leaves, wherever the placement puts them.

# Spare clusters in each region, in proportion to its cells (two at least).
# The units and their cells are release 3.0's, so the counts are too.
set spare_clusters {
    input     {u_input.* u_signature.*} 6
    registers {u_registers.*}           2
    scheduler {u_scheduler.*}           6
    encoder_0 {*u_encoder_0.*}          13
    encoder_1 {*u_encoder_1.*}          14
    rate      {u_rate.*}                4
}
