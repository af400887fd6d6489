### bridge image, seed 3

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 57985 | 83640 |
| TRELLIS_FF | 28066 | 83640 |
| TRELLIS_RAMW | 332 | 10455 |
| DP16KD | 136 | 208 |
| DCCA | 12 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 122 | 365 |
| IOLOGIC | 88 | 224 |
| MULT18X18D | 0 | 156 |

| Clock | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| $glbnet$core_clk | 62.50 | 62.62 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 166.94 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 159.87 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 169.78 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 179.47 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 156.47 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 177.94 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 176.09 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 174.61 | met |
| $glbnet$tx_clk | 125.00 | 184.30 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 168.44 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 3.37 | 12.60 | 79% |
| rgmii_rxc[0] | 1.90 | 4.09 | 68% |
| rgmii_rxc[1] | 1.90 | 4.36 | 70% |
| rgmii_rxc[2] | 1.83 | 4.06 | 69% |
| rgmii_rxc[3] | 1.29 | 4.28 | 77% |
| rgmii_rxc[4] | 1.33 | 5.06 | 79% |
| rgmii_rxc[5] | 1.87 | 3.75 | 67% |
| rgmii_rxc[6] | 1.90 | 3.78 | 67% |
| rgmii_rxc[7] | 1.90 | 3.83 | 67% |
| tx_clk | 1.08 | 4.34 | 80% |
| usb_clk | 1.92 | 4.02 | 68% |

Wirelength: 432,235 after placement (the placer's estimate), 969,212 routed wires.

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.60 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.37 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 2.51 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 2.18 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.90 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.77 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.34 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 2.45 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 5.29 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.26 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.51 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.77 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.08 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.67 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.59 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.53 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 4.68 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.48 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
