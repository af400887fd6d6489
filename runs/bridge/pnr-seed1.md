### bridge image, seed 1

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
| $glbnet$core_clk | 62.50 | 64.36 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 153.07 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 166.33 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 174.98 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 161.13 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 175.62 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 180.70 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 158.10 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 171.17 | met |
| $glbnet$tx_clk | 125.00 | 147.47 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 187.90 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 2.69 | 12.85 | 83% |
| rgmii_rxc[0] | 1.29 | 5.24 | 80% |
| rgmii_rxc[1] | 1.29 | 4.72 | 79% |
| rgmii_rxc[2] | 1.63 | 4.09 | 72% |
| rgmii_rxc[3] | 1.08 | 5.12 | 83% |
| rgmii_rxc[4] | 1.33 | 4.36 | 77% |
| rgmii_rxc[5] | 1.90 | 3.64 | 66% |
| rgmii_rxc[6] | 1.50 | 4.82 | 76% |
| rgmii_rxc[7] | 1.83 | 4.01 | 69% |
| tx_clk | 1.08 | 5.70 | 84% |
| usb_clk | 2.04 | 3.29 | 62% |

Wirelength: 437,172 after placement (the placer's estimate), 966,662 routed wires.

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.40 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.89 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.35 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 3.13 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.60 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 3.11 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.57 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 3.11 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 5.75 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 2.91 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.33 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.11 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.34 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 4.19 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.25 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
