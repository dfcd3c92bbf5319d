# release 1.0's masters of the four cells on the path, each alone and all together, and the output buffer
# kept at its release 1.1 size on the low threshold voltage
set trace_cases {
  "register SDFHx1_L" {redirect.valid_q$_SDFF_PP0_ SDFHx1_ASAP7_75t_L}
  "rebuffer2382 BUFx3_L" {rebuffer2382 BUFx3_ASAP7_75t_L}
  "AND3 AND3x2_L" {_28484_ AND3x2_ASAP7_75t_L}
  "output3990 BUFx2_L" {output3990 BUFx2_ASAP7_75t_L}
  "output3990 BUFx3_L" {output3990 BUFx3_ASAP7_75t_L}
  "all four, output BUFx2_L" {redirect.valid_q$_SDFF_PP0_ SDFHx1_ASAP7_75t_L rebuffer2382 BUFx3_ASAP7_75t_L
    _28484_ AND3x2_ASAP7_75t_L output3990 BUFx2_ASAP7_75t_L}
  "all four, output BUFx3_L" {redirect.valid_q$_SDFF_PP0_ SDFHx1_ASAP7_75t_L rebuffer2382 BUFx3_ASAP7_75t_L
    _28484_ AND3x2_ASAP7_75t_L output3990 BUFx3_ASAP7_75t_L}
}

# the AND3's arc at its load before and after the output buffer moved onto its net
set trace_arc {_28484_ {AND3x2_ASAP7_75t_L AND3x2_ASAP7_75t_R} {1.8 6.0}}
