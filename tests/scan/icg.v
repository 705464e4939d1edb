// Models of the kit's integrated clock gates for the project's own simulations.

// Liberty gives these cells as a statetable, which the cell reader skips, so
// they are written here. The latch is open while CLK is low.
`define CP_ICG(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enabled; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule

`CP_ICG(ICGx1_ASAP7_75t_L)
`CP_ICG(ICGx2_ASAP7_75t_L)
`CP_ICG(ICGx2p67DC_ASAP7_75t_L)
`CP_ICG(ICGx3_ASAP7_75t_L)
`CP_ICG(ICGx4DC_ASAP7_75t_L)
`CP_ICG(ICGx4_ASAP7_75t_L)
`CP_ICG(ICGx5_ASAP7_75t_L)
`CP_ICG(ICGx5p33DC_ASAP7_75t_L)
`CP_ICG(ICGx6p67DC_ASAP7_75t_L)
`CP_ICG(ICGx8DC_ASAP7_75t_L)
`CP_ICG(ICGx1_ASAP7_75t_R)
`CP_ICG(ICGx2_ASAP7_75t_R)
`CP_ICG(ICGx2p67DC_ASAP7_75t_R)
`CP_ICG(ICGx3_ASAP7_75t_R)
`CP_ICG(ICGx4DC_ASAP7_75t_R)
`CP_ICG(ICGx4_ASAP7_75t_R)
`CP_ICG(ICGx5_ASAP7_75t_R)
`CP_ICG(ICGx5p33DC_ASAP7_75t_R)
`CP_ICG(ICGx6p67DC_ASAP7_75t_R)
`CP_ICG(ICGx8DC_ASAP7_75t_R)
`CP_ICG(ICGx1_ASAP7_75t_SL)
`CP_ICG(ICGx2_ASAP7_75t_SL)
`CP_ICG(ICGx2p67DC_ASAP7_75t_SL)
`CP_ICG(ICGx3_ASAP7_75t_SL)
`CP_ICG(ICGx4DC_ASAP7_75t_SL)
`CP_ICG(ICGx4_ASAP7_75t_SL)
`CP_ICG(ICGx5_ASAP7_75t_SL)
`CP_ICG(ICGx5p33DC_ASAP7_75t_SL)
`CP_ICG(ICGx6p67DC_ASAP7_75t_SL)
`CP_ICG(ICGx8DC_ASAP7_75t_SL)

`undef CP_ICG
