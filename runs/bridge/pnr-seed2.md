### bridge image, seed 2

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 64967 | 83640 |
| TRELLIS_FF | 30606 | 83640 |
| TRELLIS_RAMW | 460 | 10455 |
| DP16KD | 128 | 208 |
| DCCA | 12 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 122 | 365 |
| IOLOGIC | 88 | 224 |
| MULT18X18D | 0 | 156 |

| Clock | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| $glbnet$core_clk | 62.50 | 61.63 | MISSED |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 161.06 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 188.89 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 166.20 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 165.18 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 171.82 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 174.00 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 170.85 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 158.65 | met |
| $glbnet$tx_clk | 125.00 | 171.97 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 185.87 | met |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.97 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 3.06 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.88 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 2.25 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 2.23 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.61 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 2.69 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 2.55 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 5.54 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.20 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.27 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.63 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.26 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.17 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.32 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.51 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.88 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.34 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.

- FAIL: $glbnet$core_clk at 61.63 MHz misses 62.5 MHz

1 failed
