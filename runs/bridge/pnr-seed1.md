### bridge image, seed 1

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
| $glbnet$core_clk | 62.50 | 64.57 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 177.12 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 160.80 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 179.79 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 171.50 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 175.99 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 171.20 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 164.04 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 167.95 | met |
| $glbnet$tx_clk | 125.00 | 181.72 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 177.78 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 2.33 | 13.15 | 85% |
| rgmii_rxc[0] | 1.90 | 3.75 | 66% |
| rgmii_rxc[1] | 1.90 | 4.32 | 69% |
| rgmii_rxc[2] | 1.29 | 4.27 | 77% |
| rgmii_rxc[3] | 1.90 | 3.93 | 67% |
| rgmii_rxc[4] | 1.54 | 4.14 | 73% |
| rgmii_rxc[5] | 1.90 | 3.94 | 67% |
| rgmii_rxc[6] | 1.69 | 4.41 | 72% |
| rgmii_rxc[7] | 1.90 | 4.06 | 68% |
| tx_clk | 1.29 | 4.21 | 77% |
| usb_clk | 1.50 | 4.12 | 73% |

Wirelength: 424,837 after placement (the placer's estimate), 961,975 routed wires.

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.37 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 2.48 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.58 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 2.18 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 2.52 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.36 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 2.90 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 2.64 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 5.45 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.53 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.83 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.25 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.28 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.51 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.37 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.51 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.56 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 4.47 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.25 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
