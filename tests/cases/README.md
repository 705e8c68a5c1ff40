# Test cases

Every folder here but clock_report is written by the reference model with `python3 -m model.make_cases`, run from the repository root, and a second run rewrites it identically because every case has a fixed seed. Each file starts with a `//` comment naming the generator and the case, followed by one hexadecimal value per line, so `$readmemh` reads it into an array of the width given below. The arithmetic behind the expected values is in the datapath chapter of the specification, and the port behaviour in the interface chapter.

## Files

A case is one core reset with the registers of config.hex, the tone map of tone.hex, and then its symbols in order. Each symbol uses the CFG_TRACK value of track.hex, applied before its index 0.

| file | width | one line is |
|---|---|---|
| config.hex | 32 | the register values at the core reset, in the order CFG_TRACK, CFG_START, CFG_ZC, CFG_ZC_MIN, CFG_ZC_MAX |
| track.hex | 32 | CFG_TRACK in force for one symbol, one line per symbol |
| tone.hex | 64 | tone-map word 240 x slot + word, 960 lines; words that the case does not use are 0 |
| fft.hex | 64 | one carrier offered, `[58:48]` fft_index, `[47:0]` fft_data, in the order offered; a symbol starts at each index 0 |
| llr.hex | 148 | the outcome of the fft.hex line with the same number: `[145]` set if the carrier is dropped and gives no word, `[144]` llr_first, `[143:0]` llr_data |
| bits.hex | 48 | the transmitted bits of the fft.hex line, `[47:24]` mask and `[23:0]` value, bit 12 x stream + k for LLR k; a masked bit must give a nonzero LLR of its sign (negative for a 1) |
| snr.hex | 64 | the SNR map word, 480 lines, written only when the case writes every entry of slot 0; entries of other slots that the case does not write are 0 here |
| snr_entries.hex | 32 | one SNR entry written during the case, `[26:16]` entry number (4 x word + position in the word), `[15:0]` its final value, in entry order |
| start.hex | 256 | the start-value word of every lane map for the CFG_START of config.hex, `{noise[63:0], inverse[63:0], channel[127:0]}` |
| maps.hex | 267 | one lane map word written by a full group during the case, `[266:256]` lane x 480 + address, `[255:0]` the final word as in start.hex; every word not listed holds the start value |
| events.hex | 72 | one event of the run as the model took it, see below |

The LLR words on the LLR link are the llr.hex lines without bit 145 set, in order.

## Events

events.hex gives the same run as the other files, with the checks that they cannot express. Bits [71:68] give the event.

| code | event | data |
|---|---|---|
| 1 | apply | [63:32] CFG_START, [31:0] CFG_TRACK, written and applied |
| 2 | core reset | the core takes the registers and writes start values |
| 3 | restart | COMMAND.RESTART, start values written before the next index 0 |
| 4 | tone-map write | [64] set if the response must be ERROR, [47:32] AHB address, [31:0] data |
| 5 | symbol | [27:16] number of carrier events that follow, [1:0] slot |
| 6 | carrier | [58:48] fft_index, [47:0] fft_data |
| 7 | discards | [15:0] DISCARDS after every earlier carrier has been accepted |
| F | end | |

## Cases

| case | content | symbols | carriers | LLR words | SNR entries | size |
|---|---|---|---|---|---|---|
| base | start values (channel gain 32, the reset CFG_START), one 1,920-carrier symbol at slot 0 (4 bits per stream) and one at slot 1 (6 and 2 bits), 30 dB | 2 | 3,840 | 3,840 | 960 | 472 KiB |
| workload | three back-to-back 1,920-carrier symbols, loading 2 to 10 bits per stream, 36 dB, slot 0 | 3 | 5,760 | 5,760 | 480 | 588 KiB |
| qam4096 | two 1,920-carrier symbols at 12 bits on both streams, 55 dB, every bit masked in bits.hex | 2 | 3,840 | 3,840 | 480 | 428 KiB |
| rotated | QPSK on j g I (even groups) and on swapped streams (odd groups), four training symbols at MU_H = 0, then four data symbols with their bits masked, 128 carriers each | 8 | 1,024 | 1,024 | 32 | 136 KiB |
| acquisition | QPSK on j 300 I (even groups) and on swapped streams (odd groups) at 300 LSB, noise of 6 LSB per real dimension, five 1,920-carrier training symbols at MU_H = MU_N = 0 from the reset start values, then one data symbol at MU_H = 2 with its bits masked | 6 | 11,520 | 11,520 | 480 | 1,076 KiB |
| noise_per_chain | QPSK on H = [[0, 1], [1, 0]] with chain noise 0.001 and 0.1 of the signal, four training symbols at MU_H = 0, then eight data symbols at MU_H = 2, MU_N = 0, 128 carriers each | 12 | 1,536 | 1,536 | 32 | 180 KiB |
| cut | a symbol cut after index 5, a full symbol, a symbol that skips index 58 (41 carriers dropped), and a 256-carrier symbol | 4 | 2,281 | 2,240 | 480 | 296 KiB |
| apply | three 256-carrier symbols, MU_H = MU_N = 0 applied before the second | 3 | 768 | 768 | 64 | 120 KiB |
| start | CFG_START = 0x0040_1800 (gain 24, noise 16 LSB^2) at the core reset, two 256-carrier symbols | 2 | 512 | 512 | 64 | 96 KiB |
| tone_write | a 256-carrier symbol, then a write to the active slot 0 (ERROR, no change) and writes to slot 1 (OKAY), then a second symbol that still uses the slot-0 loading | 2 | 512 | 512 | 64 | 100 KiB |
| range | every loading code from 0 to 15 on both streams in every lane (13 to 15 demapped as 12), 128 carriers per symbol, 30 dB: two symbols from CFG_START 0x0100_0002, then one each after a restart with 0x0100_0000, 0xFFFF_7FFF and 0x0001_8000 | 5 | 640 | 640 | 32 | 74 KiB |
| ceiling | QPSK on H = I at gain 1/2 without noise, CFG_START 0x0001_0081 (channel 129 against a true 128, noise 1/4 LSB^2), MU_H = 7, MU_N = 0, 64 carriers per symbol | 16 | 1,024 | 1,024 | 16 | 105 KiB |
| channel_limit | QPSK with noise of 300 LSB^2 per chain, 32 carriers per symbol: six symbols at MU_H = MU_N = 0 over a channel that moves from the start value to H[0][0] = H[1][1] = 700, H[0][1] = 0 and H[1][0] = -1150 - j1150 LSB, then six symbols at the reset CFG_TRACK | 12 | 384 | 384 | 8 | 50 KiB |
| partial_groups | 64-QAM on group 0 alone at MU_H = MU_N = 0, 30 dB: symbols of index 0 to 1, 0 to 3, 0 to 2 and 0 to 3, four times, then one of index 0 to 3 | 17 | 56 | 56 | 1 | 22 KiB |
| latency | 32-carrier symbols at 4 bits per stream, 30 dB, reset configuration | 32 | 1,024 | 1,024 | 8 | 105 KiB |

All symbols are in slot 0 except the second symbol of base, which needs the zero-crossing timer locked in slot 1 and the slot-1 words of tone.hex written.

In qam4096 the demapper's decisions equal the transmitted points on every carrier of both symbols. In rotated they equal the transmitted points from the second training symbol on, so the channel is learned within one training symbol at MU_H = 0. In acquisition they equal the transmitted points on every carrier of the data symbol, which shows that the training points let every group acquire its whole channel from the identity start. In these three cases the generator stops with an error if a decision is wrong or a masked bit has a zero LLR or the wrong sign in the model. In noise_per_chain the channel has a gain of 32 (512 LSB), and over the groups of the last symbol the median weight of stream 0, which arrives on the noisy chain, is 18.4 against 1,734 for stream 1. The physics gives about 21 and 2,000, and the difference comes from noise estimates that stay about 1.16 and 1.14 times above the true chain noise under decision-directed tracking at MU_H = 2. The generator checks that w_1 is more than ten times w_0.

In range the start values reach the edges of the datapath: START_GAIN 2 keeps the detector's V below 2^15, START_GAIN 0 gives a zero channel for which every LLR is 0, 0x7FFF and 0x8000 are limited to 16383 and -16384 as channel values, and they come with the largest and the smallest START_NOISE. The first symbol is detected with a channel 256 times weaker than the true one, so most of its LLRs are 0.

In ceiling every received sample is exactly H d, while the stored channel stays one step above it, because at MU_H = 7 the correction rnd(e conj(d), 14) of such a small error is 0. Each error part is then 0 or 1/16 LSB, the mean error power of a group is a few 2^-10 LSB^2, and the inverse noise climbs to its ceiling (ep = 31), which the groups hold from the eleventh symbol on. From there q = rnd(mp gm, 30 - j - ep) is taken with a negative shift, that is a left shift, while it is still below its limit of 32768. The generator counts these updates and stops with an error below 16 (the case has 184). The LLRs are saturated, so the SNR entries are what shows the result.

In channel_limit the true H[1][0] lies beyond the channel format's limit of 1,024 LSB, so the decision-directed tracker drives the stored value to sat(v, 15) in both parts, (-16384, -16384). The data symbols are detected with that value in 34 of their 48 groups. The generator stops with an error when fewer than half of them are. No training symbol is used, so the case does not depend on the known points.

In partial_groups every symbol falls on lane 0 and group 0, so a group that follows a full group waits for that group's map write, and the carriers of partial and full groups share the lane's input buffer. The generator stops with an error if a carrier of a full group has the same decision on both streams as a carrier of a partial group of the same round, because a tracker step that took the other carrier's decision would then give the same result.

The symbols of base also serve the reset runs. After a core reset the maps hold start values again, so the first slot-0 symbol of base gives the same LLR words whenever it follows a core reset with the tone map of base in place. A restart writes the same start values, so the same holds after a restart.

## clock_report

ideal_clock.sdc declares the lane's clock without propagating it. `make clock-report LEVEL=eq_lane CLOCK_SDC=tests/cases/clock_report/ideal_clock.sdc` must fail on it.
