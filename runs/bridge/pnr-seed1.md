### bridge image, seed 1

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
| $glbnet$core_clk | 62.50 | 63.17 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 152.16 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 161.21 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 175.28 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 174.09 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 167.53 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 172.59 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 181.95 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 180.08 | met |
| $glbnet$tx_clk | 125.00 | 194.40 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 182.88 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 3.54 | 12.29 | 78% |
| rgmii_rxc[0] | 1.50 | 5.07 | 77% |
| rgmii_rxc[1] | 1.83 | 4.37 | 70% |
| rgmii_rxc[2] | 1.08 | 4.62 | 81% |
| rgmii_rxc[3] | 1.08 | 4.66 | 81% |
| rgmii_rxc[4] | 1.54 | 4.43 | 74% |
| rgmii_rxc[5] | 1.12 | 4.67 | 81% |
| rgmii_rxc[6] | 1.50 | 4.00 | 73% |
| rgmii_rxc[7] | 1.90 | 3.66 | 66% |
| tx_clk | 1.29 | 3.85 | 75% |
| usb_clk | 2.04 | 3.43 | 63% |

Wirelength: 457,548 after placement (the placer's estimate), 985,325 routed wires.

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 2.44 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.36 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.94 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 2.87 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.37 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.34 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 2.29 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 2.72 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 5.20 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 2.81 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.52 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.58 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.52 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.25 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.32 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.11 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.00 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.36 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 4.23 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.35 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
