### bridge image, seed 2

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 58657 | 83640 |
| TRELLIS_FF | 28226 | 83640 |
| TRELLIS_RAMW | 332 | 10455 |
| DP16KD | 136 | 208 |
| DCCA | 12 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 122 | 365 |
| IOLOGIC | 88 | 224 |
| MULT18X18D | 0 | 156 |

| Clock | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| $glbnet$core_clk | 62.50 | 64.71 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 181.00 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 151.24 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 176.58 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 162.44 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 165.10 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 168.72 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 165.62 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 186.64 | met |
| $glbnet$tx_clk | 125.00 | 160.93 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 194.14 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 3.52 | 11.93 | 77% |
| rgmii_rxc[0] | 1.90 | 3.63 | 66% |
| rgmii_rxc[1] | 1.83 | 4.78 | 72% |
| rgmii_rxc[2] | 1.87 | 3.79 | 67% |
| rgmii_rxc[3] | 1.83 | 4.32 | 70% |
| rgmii_rxc[4] | 1.90 | 4.16 | 69% |
| rgmii_rxc[5] | 1.63 | 4.30 | 73% |
| rgmii_rxc[6] | 1.90 | 4.14 | 69% |
| rgmii_rxc[7] | 1.50 | 3.86 | 72% |
| tx_clk | 1.29 | 4.92 | 79% |
| usb_clk | 1.62 | 3.53 | 69% |

Wirelength: 432,790 after placement (the placer's estimate), 976,463 routed wires.

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.93 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.59 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.35 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 2.26 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 2.19 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.35 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 2.50 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 2.19 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 5.27 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 2.85 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.65 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.53 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.08 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.31 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.61 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.98 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 4.37 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.02 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
