### bridge image, seed 4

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
| $glbnet$core_clk | 62.50 | 68.25 | met |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 181.62 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 176.62 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 174.64 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 154.80 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 162.05 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 173.52 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 181.49 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 160.54 | met |
| $glbnet$tx_clk | 125.00 | 190.19 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 181.39 | met |

| Clock | Worst path logic (ns) | Routing (ns) | Routing share |
|---|---|---|---|
| core_clk | 3.10 | 11.55 | 79% |
| rgmii_rxc[0] | 1.90 | 3.61 | 66% |
| rgmii_rxc[1] | 1.90 | 3.77 | 66% |
| rgmii_rxc[2] | 1.90 | 3.83 | 67% |
| rgmii_rxc[3] | 1.90 | 4.56 | 71% |
| rgmii_rxc[4] | 1.90 | 4.27 | 69% |
| rgmii_rxc[5] | 1.83 | 3.93 | 68% |
| rgmii_rxc[6] | 1.83 | 3.68 | 67% |
| rgmii_rxc[7] | 1.83 | 4.39 | 71% |
| tx_clk | 1.29 | 3.97 | 75% |
| usb_clk | 1.92 | 3.60 | 65% |

Wirelength: 445,350 after placement (the placer's estimate), 972,505 routed wires.

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.89 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.61 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.59 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 2.55 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.60 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.71 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 1.65 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 2.73 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 5.29 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 2.34 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.28 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.00 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.51 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.51 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.30 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.33 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.32 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.06 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 4.38 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.49 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.


0 failed
