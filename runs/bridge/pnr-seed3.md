### bridge image, seed 3

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 57775 | 83640 |
| TRELLIS_FF | 27986 | 83640 |
| TRELLIS_RAMW | 332 | 10455 |
| DP16KD | 136 | 208 |
| DCCA | 12 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 122 | 365 |
| IOLOGIC | 88 | 224 |
| MULT18X18D | 0 | 156 |

| Clock | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| $glbnet$core_clk | 62.50 | 64.27 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 159.16 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 182.12 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 174.64 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 173.43 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 164.55 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 170.21 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 147.45 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 154.56 | met |
| $glbnet$tx_clk | 125.00 | 178.38 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 184.60 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 3.31 | 12.25 | 79% |
| rgmii_rxc[0] | 1.33 | 4.95 | 79% |
| rgmii_rxc[1] | 1.90 | 3.59 | 65% |
| rgmii_rxc[2] | 1.90 | 3.83 | 67% |
| rgmii_rxc[3] | 1.83 | 3.93 | 68% |
| rgmii_rxc[4] | 1.83 | 4.24 | 70% |
| rgmii_rxc[5] | 1.90 | 3.98 | 68% |
| rgmii_rxc[6] | 1.29 | 5.49 | 81% |
| rgmii_rxc[7] | 1.90 | 4.57 | 71% |
| tx_clk | 1.08 | 4.52 | 81% |
| usb_clk | 2.04 | 3.38 | 62% |

Wirelength: 438,399 after placement (the placer's estimate), 963,014 routed wires.

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.64 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.36 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 2.14 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 2.98 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.67 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 2.20 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 3.24 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 2.56 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 5.14 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 2.46 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.99 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.32 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.41 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.48 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.30 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.31 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 4.97 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.03 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
