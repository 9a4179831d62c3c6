Integration notes
=================

The WCC is delivered as one hard block, ``wcc_top``, with its four bank partitions and its power-fail sensor inside. You place it between the host-link controller to the north and the media channel controllers to the south, with the APB requester and the scan controller to the west.

The block is not signed off. Its outline is 908 x 227 um (4:1). The only routed top so far, run ``top-route-8``, is on the retired 908 x 175 um outline and has had one detailed pass, which left 64,652 router violations, so every layout figure on this page comes from that run or an earlier one and is marked with it. The figures of the closed design replace them once it routes.

Views
-----

The hand-off set is listed below. None of it comes from a signed-off layout yet, and only the sensor views and the constraints are in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``wcc_top.gds``, with the bank's layout merged
   * - Abstract
     - ``wcc_top.lef``
   * - Timing models
     - ``wcc_top_SS.lib``, ``wcc_top_TT.lib``, ``wcc_top_FF.lib``
   * - Netlist
     - ``wcc_top.v``, with the bank partitions as separate modules
   * - Parasitics
     - ``wcc_top_SS.spef``, ``wcc_top_FF.spef``
   * - Constraints
     - ``sdc/wcc_top_func.sdc``, ``sdc/wcc_top_shift.sdc``
   * - Sensor views
     - ``macros/power_fail_sensor/``: LEF, Liberty at SS, TT and FF, Verilog model
   * - Partition budgets
     - ``sdc/wcc_bank.sdc`` (the bank's port budgets, below)

The timing models are written one corner a session, from constraints without a driving cell on the clock port, so that the fast model carries the fast clock-to-output and hides no hold miss at your level.

Pins
----

The host pins span 70 um on the north edge and the media pins 70 um on the south edge, both centered on the die. Host requests and the media data lanes are on M5, host responses and the media handshake, address and busy inputs on M7. The data buses are laid byte by byte, each byte followed by its enable or mask bit. ``clk`` and ``rst_n`` sit on M5 at the center of the north edge, between the two halves of the requests. The APB pins are in the north half of the west edge and the scan pins in its south half, both on M4. The block routes signals on M2 to M7, and M8 and M9 carry its grid and bumps.

Center your own pin spans on the same axis. The table below gives every signal pin's position along its edge (x on the north and south edges, y on the west edge) as the pin's center. A row holds up to 16 pins of one bus with consecutive bits, and lists their positions in the order of the bits that it names. ``scripts/pin_table.tcl`` writes it from a routed database (``PIN_TABLE_ODB``) into this page (``PIN_TABLE_DOC``), naming the run (``PIN_TABLE_RUN``), and the pin order is that of ``flow/wcc_top/pins.tcl``. The positions come from the retired outline. On the 227 um outline the north edge lies at y = 227 um and the west pins spread over the taller edge, so take the west positions again from the first routed top of that outline.

.. begin generated pin table
.. Written by scripts/pin_table.tcl from the final database of run top-route-8. Do not edit by hand.

Die 908.000 x 175.000 um. Pin shapes: M4 0.096 x 0.024 um, M5 0.024 x 0.096 um, M7 0.032 x 0.128 um.

.. csv-table:: Signal pins of wcc_top (run top-route-8)
   :header: "Pins", "Edge", "Layer", "Positions (um)"
   :widths: 22, 8, 8, 62

   "host_req_be[63]", north, M5, "419.004"
   "host_req_data[511:504]", north, M5, "419.100 419.244 419.340 419.436 419.532 419.676 419.772 419.868"
   "host_req_be[62]", north, M5, "419.964"
   "host_req_data[503:496]", north, M5, "420.108 420.204 420.300 420.396 420.540 420.636 420.732 420.828"
   "host_req_be[61]", north, M5, "420.972"
   "host_req_data[495:488]", north, M5, "421.068 421.164 421.260 421.404 421.500 421.596 421.692 421.836"
   "host_req_be[60]", north, M5, "421.932"
   "host_req_data[487:480]", north, M5, "422.028 422.124 422.268 422.364 422.460 422.604 422.700 422.796"
   "host_req_be[59]", north, M5, "422.892"
   "host_req_data[479:472]", north, M5, "423.036 423.132 423.228 423.324 423.468 423.564 423.660 423.756"
   "host_req_be[58]", north, M5, "423.900"
   "host_req_data[471:464]", north, M5, "423.996 424.092 424.188 424.332 424.428 424.524 424.620 424.764"
   "host_req_be[57]", north, M5, "424.860"
   "host_req_data[463:456]", north, M5, "424.956 425.052 425.196 425.292 425.388 425.484 425.628 425.724"
   "host_req_be[56]", north, M5, "425.820"
   "host_req_data[455:448]", north, M5, "425.964 426.060 426.156 426.252 426.396 426.492 426.588 426.684"
   "host_req_be[55]", north, M5, "426.828"
   "host_req_data[447:440]", north, M5, "426.924 427.020 427.116 427.260 427.356 427.452 427.548 427.692"
   "host_req_be[54]", north, M5, "427.788"
   "host_req_data[439:432]", north, M5, "427.884 427.980 428.124 428.220 428.316 428.412 428.556 428.652"
   "host_req_be[53]", north, M5, "428.748"
   "host_req_data[431:424]", north, M5, "428.844 428.988 429.084 429.180 429.276 429.420 429.516 429.612"
   "host_req_be[52]", north, M5, "429.756"
   "host_req_data[423:416]", north, M5, "429.852 429.948 430.044 430.188 430.284 430.380 430.476 430.620"
   "host_req_be[51]", north, M5, "430.716"
   "host_req_data[415:408]", north, M5, "430.812 430.908 431.052 431.148 431.244 431.340 431.484 431.580"
   "host_req_be[50]", north, M5, "431.676"
   "host_req_data[407:400]", north, M5, "431.772 431.916 432.012 432.108 432.204 432.348 432.444 432.540"
   "host_req_be[49]", north, M5, "432.636"
   "host_req_data[399:392]", north, M5, "432.780 432.876 432.972 433.116 433.212 433.308 433.404 433.548"
   "host_req_be[48]", north, M5, "433.644"
   "host_req_data[391:384]", north, M5, "433.740 433.836 433.980 434.076 434.172 434.268 434.412 434.508"
   "host_req_be[47]", north, M5, "434.604"
   "host_req_data[383:376]", north, M5, "434.700 434.844 434.940 435.036 435.132 435.276 435.372 435.468"
   "host_req_be[46]", north, M5, "435.564"
   "host_req_data[375:368]", north, M5, "435.708 435.804 435.900 435.996 436.140 436.236 436.332 436.476"
   "host_req_be[45]", north, M5, "436.572"
   "host_req_data[367:360]", north, M5, "436.668 436.764 436.908 437.004 437.100 437.196 437.340 437.436"
   "host_req_be[44]", north, M5, "437.532"
   "host_req_data[359:352]", north, M5, "437.628 437.772 437.868 437.964 438.060 438.204 438.300 438.396"
   "host_req_be[43]", north, M5, "438.492"
   "host_req_data[351:344]", north, M5, "438.636 438.732 438.828 438.924 439.068 439.164 439.260 439.356"
   "host_req_be[42]", north, M5, "439.500"
   "host_req_data[343:336]", north, M5, "439.596 439.692 439.836 439.932 440.028 440.124 440.268 440.364"
   "host_req_be[41]", north, M5, "440.460"
   "host_req_data[335:328]", north, M5, "440.556 440.700 440.796 440.892 440.988 441.132 441.228 441.324"
   "host_req_be[40]", north, M5, "441.420"
   "host_req_data[327:320]", north, M5, "441.564 441.660 441.756 441.852 441.996 442.092 442.188 442.284"
   "host_req_be[39]", north, M5, "442.428"
   "host_req_data[319:312]", north, M5, "442.524 442.620 442.716 442.860 442.956 443.052 443.196 443.292"
   "host_req_be[38]", north, M5, "443.388"
   "host_req_data[311:304]", north, M5, "443.484 443.628 443.724 443.820 443.916 444.060 444.156 444.252"
   "host_req_be[37]", north, M5, "444.348"
   "host_req_data[303:296]", north, M5, "444.492 444.588 444.684 444.780 444.924 445.020 445.116 445.212"
   "host_req_be[36]", north, M5, "445.356"
   "host_req_data[295:288]", north, M5, "445.452 445.548 445.644 445.788 445.884 445.980 446.076 446.220"
   "host_req_be[35]", north, M5, "446.316"
   "host_req_data[287:280]", north, M5, "446.412 446.508 446.652 446.748 446.844 446.988 447.084 447.180"
   "host_req_be[34]", north, M5, "447.276"
   "host_req_data[279:272]", north, M5, "447.420 447.516 447.612 447.708 447.852 447.948 448.044 448.140"
   "host_req_be[33]", north, M5, "448.284"
   "host_req_data[271:264]", north, M5, "448.380 448.476 448.572 448.716 448.812 448.908 449.004 449.148"
   "host_req_be[32]", north, M5, "449.244"
   "host_req_data[263:256]", north, M5, "449.340 449.436 449.580 449.676 449.772 449.868 450.012 450.108"
   "host_req_be[31]", north, M5, "450.204"
   "host_req_data[255:248]", north, M5, "450.348 450.444 450.540 450.636 450.780 450.876 450.972 451.068"
   "host_req_be[30]", north, M5, "451.212"
   "host_req_data[247:240]", north, M5, "451.308 451.404 451.500 451.644 451.740 451.836 451.932 452.076"
   "host_req_be[29]", north, M5, "452.172"
   "host_req_data[239:232]", north, M5, "452.268 452.364 452.508 452.604 452.700 452.796 452.940 453.036"
   "host_req_be[28]", north, M5, "453.132"
   "host_req_data[231:229]", north, M5, "453.228 453.372 453.468"
   "rst_n", north, M5, "453.804"
   "clk", north, M5, "454.188"
   "host_req_data[228:224]", north, M5, "454.524 454.620 454.764 454.860 454.956"
   "host_req_be[27]", north, M5, "455.052"
   "host_req_data[223:216]", north, M5, "455.196 455.292 455.388 455.484 455.628 455.724 455.820 455.916"
   "host_req_be[26]", north, M5, "456.060"
   "host_req_data[215:208]", north, M5, "456.156 456.252 456.348 456.492 456.588 456.684 456.780 456.924"
   "host_req_be[25]", north, M5, "457.020"
   "host_req_data[207:200]", north, M5, "457.116 457.212 457.356 457.452 457.548 457.644 457.788 457.884"
   "host_req_be[24]", north, M5, "457.980"
   "host_req_data[199:192]", north, M5, "458.124 458.220 458.316 458.412 458.556 458.652 458.748 458.844"
   "host_req_be[23]", north, M5, "458.988"
   "host_req_data[191:184]", north, M5, "459.084 459.180 459.276 459.420 459.516 459.612 459.708 459.852"
   "host_req_be[22]", north, M5, "459.948"
   "host_req_data[183:176]", north, M5, "460.044 460.140 460.284 460.380 460.476 460.572 460.716 460.812"
   "host_req_be[21]", north, M5, "460.908"
   "host_req_data[175:168]", north, M5, "461.004 461.148 461.244 461.340 461.484 461.580 461.676 461.772"
   "host_req_be[20]", north, M5, "461.916"
   "host_req_data[167:160]", north, M5, "462.012 462.108 462.204 462.348 462.444 462.540 462.636 462.780"
   "host_req_be[19]", north, M5, "462.876"
   "host_req_data[159:152]", north, M5, "462.972 463.068 463.212 463.308 463.404 463.500 463.644 463.740"
   "host_req_be[18]", north, M5, "463.836"
   "host_req_data[151:144]", north, M5, "463.932 464.076 464.172 464.268 464.364 464.508 464.604 464.700"
   "host_req_be[17]", north, M5, "464.796"
   "host_req_data[143:136]", north, M5, "464.940 465.036 465.132 465.276 465.372 465.468 465.564 465.708"
   "host_req_be[16]", north, M5, "465.804"
   "host_req_data[135:128]", north, M5, "465.900 465.996 466.140 466.236 466.332 466.428 466.572 466.668"
   "host_req_be[15]", north, M5, "466.764"
   "host_req_data[127:120]", north, M5, "466.860 467.004 467.100 467.196 467.292 467.436 467.532 467.628"
   "host_req_be[14]", north, M5, "467.724"
   "host_req_data[119:112]", north, M5, "467.868 467.964 468.060 468.156 468.300 468.396 468.492 468.636"
   "host_req_be[13]", north, M5, "468.732"
   "host_req_data[111:104]", north, M5, "468.828 468.924 469.068 469.164 469.260 469.356 469.500 469.596"
   "host_req_be[12]", north, M5, "469.692"
   "host_req_data[103:96]", north, M5, "469.788 469.932 470.028 470.124 470.220 470.364 470.460 470.556"
   "host_req_be[11]", north, M5, "470.652"
   "host_req_data[95:88]", north, M5, "470.796 470.892 470.988 471.084 471.228 471.324 471.420 471.516"
   "host_req_be[10]", north, M5, "471.660"
   "host_req_data[87:80]", north, M5, "471.756 471.852 471.996 472.092 472.188 472.284 472.428 472.524"
   "host_req_be[9]", north, M5, "472.620"
   "host_req_data[79:72]", north, M5, "472.716 472.860 472.956 473.052 473.148 473.292 473.388 473.484"
   "host_req_be[8]", north, M5, "473.580"
   "host_req_data[71:64]", north, M5, "473.724 473.820 473.916 474.012 474.156 474.252 474.348 474.444"
   "host_req_be[7]", north, M5, "474.588"
   "host_req_data[63:56]", north, M5, "474.684 474.780 474.876 475.020 475.116 475.212 475.356 475.452"
   "host_req_be[6]", north, M5, "475.548"
   "host_req_data[55:48]", north, M5, "475.644 475.788 475.884 475.980 476.076 476.220 476.316 476.412"
   "host_req_be[5]", north, M5, "476.508"
   "host_req_data[47:40]", north, M5, "476.652 476.748 476.844 476.940 477.084 477.180 477.276 477.372"
   "host_req_be[4]", north, M5, "477.516"
   "host_req_data[39:32]", north, M5, "477.612 477.708 477.804 477.948 478.044 478.140 478.236 478.380"
   "host_req_be[3]", north, M5, "478.476"
   "host_req_data[31:24]", north, M5, "478.572 478.716 478.812 478.908 479.004 479.148 479.244 479.340"
   "host_req_be[2]", north, M5, "479.436"
   "host_req_data[23:16]", north, M5, "479.580 479.676 479.772 479.868 480.012 480.108 480.204 480.300"
   "host_req_be[1]", north, M5, "480.444"
   "host_req_data[15:8]", north, M5, "480.540 480.636 480.732 480.876 480.972 481.068 481.164 481.308"
   "host_req_be[0]", north, M5, "481.404"
   "host_req_data[7:0]", north, M5, "481.500 481.596 481.740 481.836 481.932 482.028 482.172 482.268"
   "host_req_tag[9:0]", north, M5, "482.364 482.508 482.604 482.700 482.796 482.940 483.036 483.132 483.228 483.372"
   "host_req_addr[45:30]", north, M5, "483.468 483.564 483.660 483.804 483.900 483.996 484.092 484.236 484.332 484.428 484.524 484.668 484.764 484.860 484.956 485.100"
   "host_req_addr[29:14]", north, M5, "485.196 485.292 485.388 485.532 485.628 485.724 485.868 485.964 486.060 486.156 486.300 486.396 486.492 486.588 486.732 486.828"
   "host_req_addr[13:0]", north, M5, "486.924 487.020 487.164 487.260 487.356 487.452 487.596 487.692 487.788 487.884 488.028 488.124 488.220 488.316"
   "host_req_opcode[3:0]", north, M5, "488.460 488.556 488.652 488.748"
   "host_req_ready", north, M5, "488.892"
   "host_req_valid", north, M5, "488.988"
   "host_rsp_mask[63]", north, M7, "419.024"
   "host_rsp_data[511:504]", north, M7, "419.152 419.280 419.408 419.472 419.600 419.728 419.856 419.984"
   "host_rsp_mask[62]", north, M7, "420.112"
   "host_rsp_data[503:496]", north, M7, "420.240 420.304 420.432 420.560 420.688 420.816 420.944 421.072"
   "host_rsp_mask[61]", north, M7, "421.136"
   "host_rsp_data[495:488]", north, M7, "421.264 421.392 421.520 421.648 421.776 421.904 421.968 422.096"
   "host_rsp_mask[60]", north, M7, "422.224"
   "host_rsp_data[487:480]", north, M7, "422.352 422.480 422.608 422.736 422.800 422.928 423.056 423.184"
   "host_rsp_mask[59]", north, M7, "423.312"
   "host_rsp_data[479:472]", north, M7, "423.440 423.568 423.632 423.760 423.888 424.016 424.144 424.272"
   "host_rsp_mask[58]", north, M7, "424.400"
   "host_rsp_data[471:464]", north, M7, "424.464 424.592 424.720 424.848 424.976 425.104 425.168 425.296"
   "host_rsp_mask[57]", north, M7, "425.424"
   "host_rsp_data[463:456]", north, M7, "425.552 425.680 425.808 425.936 426.000 426.128 426.256 426.384"
   "host_rsp_mask[56]", north, M7, "426.512"
   "host_rsp_data[455:448]", north, M7, "426.640 426.768 426.832 426.960 427.088 427.216 427.344 427.472"
   "host_rsp_mask[55]", north, M7, "427.600"
   "host_rsp_data[447:440]", north, M7, "427.664 427.792 427.920 428.048 428.176 428.304 428.432 428.496"
   "host_rsp_mask[54]", north, M7, "428.624"
   "host_rsp_data[439:432]", north, M7, "428.752 428.880 429.008 429.136 429.264 429.328 429.456 429.584"
   "host_rsp_mask[53]", north, M7, "429.712"
   "host_rsp_data[431:424]", north, M7, "429.840 429.968 430.096 430.160 430.288 430.416 430.544 430.672"
   "host_rsp_mask[52]", north, M7, "430.800"
   "host_rsp_data[423:416]", north, M7, "430.928 430.992 431.120 431.248 431.376 431.504 431.632 431.760"
   "host_rsp_mask[51]", north, M7, "431.824"
   "host_rsp_data[415:408]", north, M7, "431.952 432.080 432.208 432.336 432.464 432.592 432.656 432.784"
   "host_rsp_mask[50]", north, M7, "432.912"
   "host_rsp_data[407:400]", north, M7, "433.040 433.168 433.296 433.424 433.488 433.616 433.744 433.872"
   "host_rsp_mask[49]", north, M7, "434.000"
   "host_rsp_data[399:392]", north, M7, "434.128 434.256 434.320 434.448 434.576 434.704 434.832 434.960"
   "host_rsp_mask[48]", north, M7, "435.088"
   "host_rsp_data[391:384]", north, M7, "435.152 435.280 435.408 435.536 435.664 435.792 435.920 435.984"
   "host_rsp_mask[47]", north, M7, "436.112"
   "host_rsp_data[383:376]", north, M7, "436.240 436.368 436.496 436.624 436.688 436.816 436.944 437.072"
   "host_rsp_mask[46]", north, M7, "437.200"
   "host_rsp_data[375:368]", north, M7, "437.328 437.456 437.520 437.648 437.776 437.904 438.032 438.160"
   "host_rsp_mask[45]", north, M7, "438.288"
   "host_rsp_data[367:360]", north, M7, "438.352 438.480 438.608 438.736 438.864 438.992 439.120 439.184"
   "host_rsp_mask[44]", north, M7, "439.312"
   "host_rsp_data[359:352]", north, M7, "439.440 439.568 439.696 439.824 439.952 440.016 440.144 440.272"
   "host_rsp_mask[43]", north, M7, "440.400"
   "host_rsp_data[351:344]", north, M7, "440.528 440.656 440.784 440.848 440.976 441.104 441.232 441.360"
   "host_rsp_mask[42]", north, M7, "441.488"
   "host_rsp_data[343:336]", north, M7, "441.616 441.680 441.808 441.936 442.064 442.192 442.320 442.448"
   "host_rsp_mask[41]", north, M7, "442.512"
   "host_rsp_data[335:328]", north, M7, "442.640 442.768 442.896 443.024 443.152 443.280 443.344 443.472"
   "host_rsp_mask[40]", north, M7, "443.600"
   "host_rsp_data[327:320]", north, M7, "443.728 443.856 443.984 444.112 444.176 444.304 444.432 444.560"
   "host_rsp_mask[39]", north, M7, "444.688"
   "host_rsp_data[319:312]", north, M7, "444.816 444.944 445.008 445.136 445.264 445.392 445.520 445.648"
   "host_rsp_mask[38]", north, M7, "445.776"
   "host_rsp_data[311:304]", north, M7, "445.840 445.968 446.096 446.224 446.352 446.480 446.608 446.672"
   "host_rsp_mask[37]", north, M7, "446.800"
   "host_rsp_data[303:296]", north, M7, "446.928 447.056 447.184 447.312 447.440 447.504 447.632 447.760"
   "host_rsp_mask[36]", north, M7, "447.888"
   "host_rsp_data[295:288]", north, M7, "448.016 448.144 448.208 448.336 448.464 448.592 448.720 448.848"
   "host_rsp_mask[35]", north, M7, "448.976"
   "host_rsp_data[287:280]", north, M7, "449.040 449.168 449.296 449.424 449.552 449.680 449.808 449.872"
   "host_rsp_mask[34]", north, M7, "450.000"
   "host_rsp_data[279:272]", north, M7, "450.128 450.256 450.384 450.512 450.640 450.704 450.832 450.960"
   "host_rsp_mask[33]", north, M7, "451.088"
   "host_rsp_data[271:264]", north, M7, "451.216 451.344 451.472 451.536 451.664 451.792 451.920 452.048"
   "host_rsp_mask[32]", north, M7, "452.176"
   "host_rsp_data[263:256]", north, M7, "452.304 452.368 452.496 452.624 452.752 452.880 453.008 453.136"
   "host_rsp_mask[31]", north, M7, "453.200"
   "host_rsp_data[255:248]", north, M7, "453.328 453.456 453.584 453.712 453.840 453.968 454.032 454.160"
   "host_rsp_mask[30]", north, M7, "454.288"
   "host_rsp_data[247:240]", north, M7, "454.416 454.544 454.672 454.800 454.864 454.992 455.120 455.248"
   "host_rsp_mask[29]", north, M7, "455.376"
   "host_rsp_data[239:232]", north, M7, "455.504 455.632 455.696 455.824 455.952 456.080 456.208 456.336"
   "host_rsp_mask[28]", north, M7, "456.464"
   "host_rsp_data[231:224]", north, M7, "456.528 456.656 456.784 456.912 457.040 457.168 457.296 457.360"
   "host_rsp_mask[27]", north, M7, "457.488"
   "host_rsp_data[223:216]", north, M7, "457.616 457.744 457.872 458.000 458.128 458.192 458.320 458.448"
   "host_rsp_mask[26]", north, M7, "458.576"
   "host_rsp_data[215:208]", north, M7, "458.704 458.832 458.960 459.024 459.152 459.280 459.408 459.536"
   "host_rsp_mask[25]", north, M7, "459.664"
   "host_rsp_data[207:200]", north, M7, "459.792 459.856 459.984 460.112 460.240 460.368 460.496 460.560"
   "host_rsp_mask[24]", north, M7, "460.688"
   "host_rsp_data[199:192]", north, M7, "460.816 460.944 461.072 461.200 461.328 461.392 461.520 461.648"
   "host_rsp_mask[23]", north, M7, "461.776"
   "host_rsp_data[191:184]", north, M7, "461.904 462.032 462.160 462.224 462.352 462.480 462.608 462.736"
   "host_rsp_mask[22]", north, M7, "462.864"
   "host_rsp_data[183:176]", north, M7, "462.992 463.056 463.184 463.312 463.440 463.568 463.696 463.824"
   "host_rsp_mask[21]", north, M7, "463.888"
   "host_rsp_data[175:168]", north, M7, "464.016 464.144 464.272 464.400 464.528 464.656 464.720 464.848"
   "host_rsp_mask[20]", north, M7, "464.976"
   "host_rsp_data[167:160]", north, M7, "465.104 465.232 465.360 465.488 465.552 465.680 465.808 465.936"
   "host_rsp_mask[19]", north, M7, "466.064"
   "host_rsp_data[159:152]", north, M7, "466.192 466.320 466.384 466.512 466.640 466.768 466.896 467.024"
   "host_rsp_mask[18]", north, M7, "467.152"
   "host_rsp_data[151:144]", north, M7, "467.216 467.344 467.472 467.600 467.728 467.856 467.984 468.048"
   "host_rsp_mask[17]", north, M7, "468.176"
   "host_rsp_data[143:136]", north, M7, "468.304 468.432 468.560 468.688 468.816 468.880 469.008 469.136"
   "host_rsp_mask[16]", north, M7, "469.264"
   "host_rsp_data[135:128]", north, M7, "469.392 469.520 469.648 469.712 469.840 469.968 470.096 470.224"
   "host_rsp_mask[15]", north, M7, "470.352"
   "host_rsp_data[127:120]", north, M7, "470.480 470.544 470.672 470.800 470.928 471.056 471.184 471.312"
   "host_rsp_mask[14]", north, M7, "471.376"
   "host_rsp_data[119:112]", north, M7, "471.504 471.632 471.760 471.888 472.016 472.080 472.208 472.336"
   "host_rsp_mask[13]", north, M7, "472.464"
   "host_rsp_data[111:104]", north, M7, "472.592 472.720 472.848 472.912 473.040 473.168 473.296 473.424"
   "host_rsp_mask[12]", north, M7, "473.552"
   "host_rsp_data[103:96]", north, M7, "473.680 473.744 473.872 474.000 474.128 474.256 474.384 474.512"
   "host_rsp_mask[11]", north, M7, "474.576"
   "host_rsp_data[95:88]", north, M7, "474.704 474.832 474.960 475.088 475.216 475.344 475.408 475.536"
   "host_rsp_mask[10]", north, M7, "475.664"
   "host_rsp_data[87:80]", north, M7, "475.792 475.920 476.048 476.176 476.240 476.368 476.496 476.624"
   "host_rsp_mask[9]", north, M7, "476.752"
   "host_rsp_data[79:72]", north, M7, "476.880 477.008 477.072 477.200 477.328 477.456 477.584 477.712"
   "host_rsp_mask[8]", north, M7, "477.840"
   "host_rsp_data[71:64]", north, M7, "477.904 478.032 478.160 478.288 478.416 478.544 478.672 478.736"
   "host_rsp_mask[7]", north, M7, "478.864"
   "host_rsp_data[63:56]", north, M7, "478.992 479.120 479.248 479.376 479.504 479.568 479.696 479.824"
   "host_rsp_mask[6]", north, M7, "479.952"
   "host_rsp_data[55:48]", north, M7, "480.080 480.208 480.336 480.400 480.528 480.656 480.784 480.912"
   "host_rsp_mask[5]", north, M7, "481.040"
   "host_rsp_data[47:40]", north, M7, "481.168 481.232 481.360 481.488 481.616 481.744 481.872 482.000"
   "host_rsp_mask[4]", north, M7, "482.064"
   "host_rsp_data[39:32]", north, M7, "482.192 482.320 482.448 482.576 482.704 482.832 482.896 483.024"
   "host_rsp_mask[3]", north, M7, "483.152"
   "host_rsp_data[31:24]", north, M7, "483.280 483.408 483.536 483.600 483.728 483.856 483.984 484.112"
   "host_rsp_mask[2]", north, M7, "484.240"
   "host_rsp_data[23:16]", north, M7, "484.368 484.432 484.560 484.688 484.816 484.944 485.072 485.200"
   "host_rsp_mask[1]", north, M7, "485.264"
   "host_rsp_data[15:8]", north, M7, "485.392 485.520 485.648 485.776 485.904 486.032 486.096 486.224"
   "host_rsp_mask[0]", north, M7, "486.352"
   "host_rsp_data[7:0]", north, M7, "486.480 486.608 486.736 486.864 486.928 487.056 487.184 487.312"
   "host_rsp_status[1:0]", north, M7, "487.440 487.568"
   "host_rsp_tag[9:0]", north, M7, "487.696 487.760 487.888 488.016 488.144 488.272 488.400 488.528 488.592 488.720"
   "host_rsp_ready", north, M7, "488.848"
   "host_rsp_valid", north, M7, "488.976"
   "media_wr_mask[63]", south, M5, "419.004"
   "media_wr_data[511:504]", south, M5, "419.148 419.244 419.388 419.484 419.628 419.724 419.868 419.964"
   "media_wr_mask[62]", south, M5, "420.108"
   "media_wr_data[503:496]", south, M5, "420.204 420.348 420.444 420.588 420.684 420.828 420.972 421.068"
   "media_wr_mask[61]", south, M5, "421.212"
   "media_wr_data[495:488]", south, M5, "421.308 421.452 421.548 421.692 421.788 421.932 422.028 422.172"
   "media_wr_mask[60]", south, M5, "422.268"
   "media_wr_data[487:480]", south, M5, "422.412 422.556 422.652 422.796 422.892 423.036 423.132 423.276"
   "media_wr_mask[59]", south, M5, "423.372"
   "media_wr_data[479:472]", south, M5, "423.516 423.612 423.756 423.852 423.996 424.092 424.236 424.380"
   "media_wr_mask[58]", south, M5, "424.476"
   "media_wr_data[471:464]", south, M5, "424.620 424.716 424.860 424.956 425.100 425.196 425.340 425.436"
   "media_wr_mask[57]", south, M5, "425.580"
   "media_wr_data[463:456]", south, M5, "425.676 425.820 425.964 426.060 426.204 426.300 426.444 426.540"
   "media_wr_mask[56]", south, M5, "426.684"
   "media_wr_data[455:448]", south, M5, "426.780 426.924 427.020 427.164 427.260 427.404 427.500 427.644"
   "media_wr_mask[55]", south, M5, "427.788"
   "media_wr_data[447:440]", south, M5, "427.884 428.028 428.124 428.268 428.364 428.508 428.604 428.748"
   "media_wr_mask[54]", south, M5, "428.844"
   "media_wr_data[439:432]", south, M5, "428.988 429.084 429.228 429.372 429.468 429.612 429.708 429.852"
   "media_wr_mask[53]", south, M5, "429.948"
   "media_wr_data[431:424]", south, M5, "430.092 430.188 430.332 430.428 430.572 430.668 430.812 430.908"
   "media_wr_mask[52]", south, M5, "431.052"
   "media_wr_data[423:416]", south, M5, "431.196 431.292 431.436 431.532 431.676 431.772 431.916 432.012"
   "media_wr_mask[51]", south, M5, "432.156"
   "media_wr_data[415:408]", south, M5, "432.252 432.396 432.492 432.636 432.780 432.876 433.020 433.116"
   "media_wr_mask[50]", south, M5, "433.260"
   "media_wr_data[407:400]", south, M5, "433.356 433.500 433.596 433.740 433.836 433.980 434.076 434.220"
   "media_wr_mask[49]", south, M5, "434.316"
   "media_wr_data[399:392]", south, M5, "434.460 434.604 434.700 434.844 434.940 435.084 435.180 435.324"
   "media_wr_mask[48]", south, M5, "435.420"
   "media_wr_data[391:384]", south, M5, "435.564 435.660 435.804 435.900 436.044 436.188 436.284 436.428"
   "media_wr_mask[47]", south, M5, "436.524"
   "media_wr_data[383:376]", south, M5, "436.668 436.764 436.908 437.004 437.148 437.244 437.388 437.484"
   "media_wr_mask[46]", south, M5, "437.628"
   "media_wr_data[375:368]", south, M5, "437.724 437.868 438.012 438.108 438.252 438.348 438.492 438.588"
   "media_wr_mask[45]", south, M5, "438.732"
   "media_wr_data[367:360]", south, M5, "438.828 438.972 439.068 439.212 439.308 439.452 439.596 439.692"
   "media_wr_mask[44]", south, M5, "439.836"
   "media_wr_data[359:352]", south, M5, "439.932 440.076 440.172 440.316 440.412 440.556 440.652 440.796"
   "media_wr_mask[43]", south, M5, "440.892"
   "media_wr_data[351:344]", south, M5, "441.036 441.132 441.276 441.420 441.516 441.660 441.756 441.900"
   "media_wr_mask[42]", south, M5, "441.996"
   "media_wr_data[343:336]", south, M5, "442.140 442.236 442.380 442.476 442.620 442.716 442.860 443.004"
   "media_wr_mask[41]", south, M5, "443.100"
   "media_wr_data[335:328]", south, M5, "443.244 443.340 443.484 443.580 443.724 443.820 443.964 444.060"
   "media_wr_mask[40]", south, M5, "444.204"
   "media_wr_data[327:320]", south, M5, "444.300 444.444 444.540 444.684 444.828 444.924 445.068 445.164"
   "media_wr_mask[39]", south, M5, "445.308"
   "media_wr_data[319:312]", south, M5, "445.404 445.548 445.644 445.788 445.884 446.028 446.124 446.268"
   "media_wr_mask[38]", south, M5, "446.412"
   "media_wr_data[311:304]", south, M5, "446.508 446.652 446.748 446.892 446.988 447.132 447.228 447.372"
   "media_wr_mask[37]", south, M5, "447.468"
   "media_wr_data[303:296]", south, M5, "447.612 447.708 447.852 447.948 448.092 448.236 448.332 448.476"
   "media_wr_mask[36]", south, M5, "448.572"
   "media_wr_data[295:288]", south, M5, "448.716 448.812 448.956 449.052 449.196 449.292 449.436 449.532"
   "media_wr_mask[35]", south, M5, "449.676"
   "media_wr_data[287:280]", south, M5, "449.820 449.916 450.060 450.156 450.300 450.396 450.540 450.636"
   "media_wr_mask[34]", south, M5, "450.780"
   "media_wr_data[279:272]", south, M5, "450.876 451.020 451.116 451.260 451.356 451.500 451.644 451.740"
   "media_wr_mask[33]", south, M5, "451.884"
   "media_wr_data[271:264]", south, M5, "451.980 452.124 452.220 452.364 452.460 452.604 452.700 452.844"
   "media_wr_mask[32]", south, M5, "452.940"
   "media_wr_data[263:256]", south, M5, "453.084 453.228 453.324 453.468 453.564 453.708 453.804 453.948"
   "media_wr_mask[31]", south, M5, "454.044"
   "media_wr_data[255:248]", south, M5, "454.188 454.284 454.428 454.524 454.668 454.764 454.908 455.052"
   "media_wr_mask[30]", south, M5, "455.148"
   "media_wr_data[247:240]", south, M5, "455.292 455.388 455.532 455.628 455.772 455.868 456.012 456.108"
   "media_wr_mask[29]", south, M5, "456.252"
   "media_wr_data[239:232]", south, M5, "456.348 456.492 456.636 456.732 456.876 456.972 457.116 457.212"
   "media_wr_mask[28]", south, M5, "457.356"
   "media_wr_data[231:224]", south, M5, "457.452 457.596 457.692 457.836 457.932 458.076 458.172 458.316"
   "media_wr_mask[27]", south, M5, "458.460"
   "media_wr_data[223:216]", south, M5, "458.556 458.700 458.796 458.940 459.036 459.180 459.276 459.420"
   "media_wr_mask[26]", south, M5, "459.516"
   "media_wr_data[215:208]", south, M5, "459.660 459.756 459.900 460.044 460.140 460.284 460.380 460.524"
   "media_wr_mask[25]", south, M5, "460.620"
   "media_wr_data[207:200]", south, M5, "460.764 460.860 461.004 461.100 461.244 461.340 461.484 461.580"
   "media_wr_mask[24]", south, M5, "461.724"
   "media_wr_data[199:192]", south, M5, "461.868 461.964 462.108 462.204 462.348 462.444 462.588 462.684"
   "media_wr_mask[23]", south, M5, "462.828"
   "media_wr_data[191:184]", south, M5, "462.924 463.068 463.164 463.308 463.452 463.548 463.692 463.788"
   "media_wr_mask[22]", south, M5, "463.932"
   "media_wr_data[183:176]", south, M5, "464.028 464.172 464.268 464.412 464.508 464.652 464.748 464.892"
   "media_wr_mask[21]", south, M5, "464.988"
   "media_wr_data[175:168]", south, M5, "465.132 465.276 465.372 465.516 465.612 465.756 465.852 465.996"
   "media_wr_mask[20]", south, M5, "466.092"
   "media_wr_data[167:160]", south, M5, "466.236 466.332 466.476 466.572 466.716 466.860 466.956 467.100"
   "media_wr_mask[19]", south, M5, "467.196"
   "media_wr_data[159:152]", south, M5, "467.340 467.436 467.580 467.676 467.820 467.916 468.060 468.156"
   "media_wr_mask[18]", south, M5, "468.300"
   "media_wr_data[151:144]", south, M5, "468.396 468.540 468.684 468.780 468.924 469.020 469.164 469.260"
   "media_wr_mask[17]", south, M5, "469.404"
   "media_wr_data[143:136]", south, M5, "469.500 469.644 469.740 469.884 469.980 470.124 470.268 470.364"
   "media_wr_mask[16]", south, M5, "470.508"
   "media_wr_data[135:128]", south, M5, "470.604 470.748 470.844 470.988 471.084 471.228 471.324 471.468"
   "media_wr_mask[15]", south, M5, "471.564"
   "media_wr_data[127:120]", south, M5, "471.708 471.804 471.948 472.092 472.188 472.332 472.428 472.572"
   "media_wr_mask[14]", south, M5, "472.668"
   "media_wr_data[119:112]", south, M5, "472.812 472.908 473.052 473.148 473.292 473.388 473.532 473.676"
   "media_wr_mask[13]", south, M5, "473.772"
   "media_wr_data[111:104]", south, M5, "473.916 474.012 474.156 474.252 474.396 474.492 474.636 474.732"
   "media_wr_mask[12]", south, M5, "474.876"
   "media_wr_data[103:96]", south, M5, "474.972 475.116 475.212 475.356 475.500 475.596 475.740 475.836"
   "media_wr_mask[11]", south, M5, "475.980"
   "media_wr_data[95:88]", south, M5, "476.076 476.220 476.316 476.460 476.556 476.700 476.796 476.940"
   "media_wr_mask[10]", south, M5, "477.084"
   "media_wr_data[87:80]", south, M5, "477.180 477.324 477.420 477.564 477.660 477.804 477.900 478.044"
   "media_wr_mask[9]", south, M5, "478.140"
   "media_wr_data[79:72]", south, M5, "478.284 478.380 478.524 478.620 478.764 478.908 479.004 479.148"
   "media_wr_mask[8]", south, M5, "479.244"
   "media_wr_data[71:64]", south, M5, "479.388 479.484 479.628 479.724 479.868 479.964 480.108 480.204"
   "media_wr_mask[7]", south, M5, "480.348"
   "media_wr_data[63:56]", south, M5, "480.492 480.588 480.732 480.828 480.972 481.068 481.212 481.308"
   "media_wr_mask[6]", south, M5, "481.452"
   "media_wr_data[55:48]", south, M5, "481.548 481.692 481.788 481.932 482.028 482.172 482.316 482.412"
   "media_wr_mask[5]", south, M5, "482.556"
   "media_wr_data[47:40]", south, M5, "482.652 482.796 482.892 483.036 483.132 483.276 483.372 483.516"
   "media_wr_mask[4]", south, M5, "483.612"
   "media_wr_data[39:32]", south, M5, "483.756 483.900 483.996 484.140 484.236 484.380 484.476 484.620"
   "media_wr_mask[3]", south, M5, "484.716"
   "media_wr_data[31:24]", south, M5, "484.860 484.956 485.100 485.196 485.340 485.436 485.580 485.724"
   "media_wr_mask[2]", south, M5, "485.820"
   "media_wr_data[23:16]", south, M5, "485.964 486.060 486.204 486.300 486.444 486.540 486.684 486.780"
   "media_wr_mask[1]", south, M5, "486.924"
   "media_wr_data[15:8]", south, M5, "487.020 487.164 487.308 487.404 487.548 487.644 487.788 487.884"
   "media_wr_mask[0]", south, M5, "488.028"
   "media_wr_data[7:0]", south, M5, "488.124 488.268 488.364 488.508 488.604 488.748 488.844 488.988"
   "media_busy[15:0]", south, M7, "419.024 420.112 421.264 422.352 423.440 424.592 425.680 426.768 427.920 429.008 430.096 431.248 432.336 433.488 434.576 435.664"
   "media_wr_addr[45:30]", south, M7, "436.816 437.904 438.992 440.144 441.232 442.320 443.472 444.560 445.648 446.800 447.888 448.976 450.128 451.216 452.304 453.456"
   "media_wr_addr[29:14]", south, M7, "454.544 455.696 456.784 457.872 459.024 460.112 461.200 462.352 463.440 464.528 465.680 466.768 467.856 469.008 470.096 471.184"
   "media_wr_addr[13:0]", south, M7, "472.336 473.424 474.512 475.664 476.752 477.904 478.992 480.080 481.232 482.320 483.408 484.560 485.648 486.736"
   "media_wr_ready", south, M7, "487.888"
   "media_wr_valid", south, M7, "488.976"
   "scan_out[21]", west, M4, "4.044"
   "scan_in[21]", west, M4, "5.868"
   "scan_out[20]", west, M4, "7.644"
   "scan_in[20]", west, M4, "9.468"
   "scan_out[19]", west, M4, "11.292"
   "scan_in[19]", west, M4, "13.116"
   "scan_out[18]", west, M4, "14.892"
   "scan_in[18]", west, M4, "16.716"
   "scan_out[17]", west, M4, "18.540"
   "scan_in[17]", west, M4, "20.316"
   "scan_out[16]", west, M4, "22.140"
   "scan_in[16]", west, M4, "23.964"
   "scan_out[15]", west, M4, "25.788"
   "scan_in[15]", west, M4, "27.564"
   "scan_out[14]", west, M4, "29.388"
   "scan_in[14]", west, M4, "31.212"
   "scan_out[13]", west, M4, "32.988"
   "scan_in[13]", west, M4, "34.812"
   "scan_out[12]", west, M4, "36.636"
   "scan_in[12]", west, M4, "38.460"
   "scan_out[11]", west, M4, "40.236"
   "scan_in[11]", west, M4, "42.060"
   "scan_out[10]", west, M4, "43.884"
   "scan_in[10]", west, M4, "45.660"
   "scan_out[9]", west, M4, "47.484"
   "scan_in[9]", west, M4, "49.308"
   "scan_out[8]", west, M4, "51.084"
   "scan_in[8]", west, M4, "52.908"
   "scan_out[7]", west, M4, "54.732"
   "scan_in[7]", west, M4, "56.556"
   "scan_out[6]", west, M4, "58.332"
   "scan_in[6]", west, M4, "60.156"
   "scan_out[5]", west, M4, "61.980"
   "scan_in[5]", west, M4, "63.756"
   "scan_out[4]", west, M4, "65.580"
   "scan_in[4]", west, M4, "67.404"
   "scan_out[3]", west, M4, "69.228"
   "scan_in[3]", west, M4, "71.004"
   "scan_out[2]", west, M4, "72.828"
   "scan_in[2]", west, M4, "74.652"
   "scan_out[1]", west, M4, "76.428"
   "scan_in[1]", west, M4, "78.252"
   "scan_out[0]", west, M4, "80.076"
   "scan_in[0]", west, M4, "81.900"
   "scan_mode", west, M4, "83.676"
   "scan_en", west, M4, "85.500"
   "apb_prdata[31:16]", west, M4, "89.532 90.540 91.500 92.508 93.516 94.476 95.484 96.492 97.500 98.460 99.468 100.476 101.436 102.444 103.452 104.412"
   "apb_prdata[15:0]", west, M4, "105.420 106.428 107.436 108.396 109.404 110.412 111.372 112.380 113.388 114.348 115.356 116.364 117.324 118.332 119.340 120.348"
   "apb_pwdata[31:16]", west, M4, "121.308 122.316 123.324 124.284 125.292 126.300 127.260 128.268 129.276 130.236 131.244 132.252 133.260 134.220 135.228 136.236"
   "apb_pwdata[15:0]", west, M4, "137.196 138.204 139.212 140.172 141.180 142.188 143.196 144.156 145.164 146.172 147.132 148.140 149.148 150.108 151.116 152.124"
   "apb_paddr[11:0]", west, M4, "153.084 154.092 155.100 156.108 157.068 158.076 159.084 160.044 161.052 162.060 163.020 164.028"
   "apb_pslverr", west, M4, "165.036"
   "apb_pready", west, M4, "166.044"
   "apb_pwrite", west, M4, "167.004"
   "apb_penable", west, M4, "168.012"
   "apb_psel", west, M4, "169.020"
   "apb_rst_n", west, M4, "169.980"
   "apb_clk", west, M4, "170.988"

.. end generated pin table

Port budgets
------------

The port budgets are the part of the cycle that your side of each interface may use, as input and output delays counted from the mean clock arrival at the block's registers, with a minimum of 0. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs load 4 fF in the constraints.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Worst setup slack at SS
     - Worst hold slack at FF
   * - Host inputs
     - 470 ps
     - -128.1 ps (1 of 651 endpoints, ``host_req_be[6]`` into ``u_router.intake_legal``)
     - -2.0 ps (1 of 651, ``host_req_valid`` into ``u_router.intake_valid``)
   * - Host outputs
     - 470 ps
     - -29.0 ps (1 of 592, ``host_req_ready`` from ``u_flush.halt_held``)
     - +28.3 ps
   * - Media write port and ``media_busy`` inputs
     - 590 ps
     - -147.7 ps (2 of 26, ``media_wr_ready`` into ``u_media.release_valid[1]``)
     - -27.6 ps (1 of 26, ``media_busy[2]`` into ``u_media.busy[2]``)
   * - Media write port outputs
     - 590 ps
     - +86.3 ps
     - +30.9 ps
   * - APB inputs and outputs
     - 5 ns
     - +4,411.1 ps
     - +2.0 ps

The slack comes from ``top-route-8``'s final database and parasitics, read one corner a session with the functional constraints on the built tree. Setup is worst at SS and hold at FF. The output figures are the same as sign-off's for that run (``wcc_top_s8r1``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Shift mode
   * - ``core_clk``
     - ``clk``, north edge center, M5
     - 850 MHz (1.176 ns)
     - 100 MHz
   * - ``apb_clk``
     - ``apb_clk``, west edge, M4
     - 100 MHz
     - 100 MHz

Drive the two clocks from unrelated sources. Every path between them is bounded by ``set_max_delay`` in the constraints, and the control of every crossing passes a two-flop synchronizer. The block's own tree takes ``clk`` to its registers about 649 ps after the pin at SS and 392 ps at FF (``wcc_top_s8r1``), and the port budgets above already count from that arrival.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 40 ns, and at least 34 cycles of ``clk``
     - The core domain, and the cache's contents with it
   * - ``apb_rst_n``
     - 30 ns (3 cycles of ``apb_clk``)
     - The APB-domain registers and the APB side of the crossing

Both resets may be asserted at any time, alone or together and in either order, and each is released through a synchronizer in its own domain. Stop the host's requests, then flush the cache with ``CTRL.FLUSH`` and wait for ``STATUS.FLUSH_DONE`` before you reset the core, because a core reset discards every held line and a register flush ends its halt when it is done. While ``rst_n`` is low, ``host_req_ready``, ``host_rsp_valid`` and ``media_wr_valid`` are 0 from the moment it falls. After it rises, the block clears its tag rows and wear counts and raises ``host_req_ready`` within 300 cycles (cycle 260 in the own check ``check-reset-x``). An APB reset alone leaves the core running with its settings. After a core reset, read ``APB_STATUS`` until ``CORE_RESET`` is 0 before you access a core-domain register, because until then such an access ends with ``apb_pslverr`` 1 (Interface, Resets).

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation. ``scan_out`` is held at 0
   * - ``shift``
     - 1
     - 1
     - Shift the 22 chains at up to 100 MHz on both clocks

``scan_mode`` bypasses the reset synchronizers and holds the clock gates open. Shifting replaces the state of every flip-flop, so flush the cache before you enter shift mode. Chains 0 to 15 are the banks' (four each, bank ``b`` on ``4b`` to ``4b+3``), chains 16 to 20 the top's ``clk`` chains and chain 21 its ``apb_clk`` chain. A capture with ``scan_mode`` at 1 and ``scan_en`` at 0 is not one of the signed-off modes. Leave both at 0 in the system.

Registers
---------

The register map and every field are given in the Registers section of the Interface page. The registers that you need for integration are these.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Use in the system
   * - 0x004
     - ``SENSOR_CTRL``
     - Sensor enable and trim, 0x81 after reset
   * - 0x008
     - ``SENSOR_LEVEL``
     - The sensor's level, sampled every ``apb_clk`` cycle
   * - 0x00C
     - ``APB_STATUS``
     - ``CORE_RESET``, the core reset as the APB side sees it through its synchronizer
   * - 0x100
     - ``CTRL``
     - ``FLUSH`` and ``RESUME``
   * - 0x104
     - ``STATUS``
     - ``INIT_DONE``, ``HALTED``, ``FLUSHING``, ``FLUSH_DONE``, ``PF_LATCHED``, ``WARN``

Power failure
-------------

When the sensor's warning rises, the block halts intake and flushes every held line to the media, in this order.

1. The warning passes the two-flop synchronizer and the halt register. Every request accepted at the fourth rising edge of ``clk`` after the warning, or later, is answered ``HALTED``, and no bank issues a request after the fifth edge.
2. Requests already in a bank's pipeline complete, and queued ones are answered ``HALTED``. ``STATUS.PF_LATCHED`` is set.
3. Each bank sweeps its sets once its pipeline is empty, whether or not the host takes responses, and evicts every held line through the staging buffer to the media write port.
4. ``STATUS.FLUSH_DONE`` rises once every held line and every write answered ``OK`` before the flush has been accepted by ``media_wr``.

Keep the media channel controllers accepting writes until ``STATUS.FLUSH_DONE`` is 1. Intake stays halted until software writes ``CTRL.RESUME`` with the flush done and the warning low. That write clears ``PF_LATCHED``, and intake resumes with an empty cache. A ``CTRL.RESUME`` at any other time is ignored, and a warning after it starts a new flush. The sensor's own page (Power-fail sensor integration) holds its placement, supply and timing evidence.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Measured
     - Run
   * - Write acknowledge, idle bank
     - at most 12 cycles
     - 12 cycles for banks 0 and 3, 10 for banks 1 and 2
     - bench ``+test=latency`` on the RTL, and on both netlists in sign-off's gate simulation of ``wcc_top_s8r1``
   * - Sustained host accepts
     - at least 0.95 a cycle
     - 0.9597 a cycle (0.960 to 0.975 over eight seeds)
     - bench ``+test=workload`` on the RTL (``wcc_top_s8r1``)
   * - Host port
     -
     - one request a cycle when its bank has room
     - Interface, Performance
   * - Bank
     -
     - one request every two cycles
     - Interface, Performance

Power
-----

The block takes three supplies, all from bumps on M9 over its own area. The core bumps are 16 um pads on M9, alternately ``VDD`` and ``VSS`` on a pitch of about 50 um: ``VDD`` at y = 25, 75 and 125 um on the ``VDD`` straps and ``VSS`` at y = 50, 100 and 150 um on the ``VSS`` straps, 51 pads of each net (``top-route-8``). ``VDD_PFS`` has one pad of its own over the sensor, at (893.004, 109.168) um in that run, and must not be joined to the core supply. The pads repeat up the 227 um die in the same pattern, and the grid is being reworked for its drop, so take the final pad list from the hand-off LEF.

.. list-table::
   :header-rows: 1

   * - Rail
     - Voltage
     - Current in the sustained workload
     - Static drop, limit
     - Measured drop
   * - ``VDD``
     - 0.7 V
     - about 334 mA (233.8 mW)
     - 1% in a bank and 2% at the top
     - 0.45% in the bank (``wcc_bank_s9r``), 5.84% at the top at ``u_wear.u_sram3`` (``wcc_top_s8r1``)
   * - ``VSS``
     - 0 V
     - about 336 mA, the sensor's return included
     - 1% in a bank and 2% at the top
     - 0.70% in the bank, 5.30% at the top at ``u_bank0``
   * - ``VDD_PFS``
     - 0.7 V
     - 1.5 mA (1.05 mW)
     - 2%
     - 0.0021% (``wcc_top_s8r1``)

The power is 234.9 mW in the workload at TT (``wcc_top_s8r1``), each bank counted with the 44.3 mW of its own run and every SRAM with its stated 2.5 mW, so it is an estimate. The top's drop misses its 2% share.

Partitions
----------

The bank ``wcc_bank`` is hardened once and placed four times, banks 2 and 3 mirrored about the y axis, so that every bank's pins on its M4 edge face the top region. It is 175.5 x 171.18 um.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - Bank port inputs and outputs, from the mean clock arrival at the bank's registers
     - 400 ps of the 1.176 ns cycle outside the bank, with a minimum of 0, and a quarter of 10 ns in shift mode
   * - Static drop
     - 1% inside the bank, fed from the top's via stacks, and 2% in the top's grid
   * - Routing layers
     - M1 to M5 inside the bank. The top passes over it on M6 and M7 only

The top builds on the bank's views as follows. Its flow reads a copy of the bank's LEF without the M5 obstruction and closes M5 over each bank with a routing blockage of its own, because the global router counts a hard macro's M5 obstruction as a loss of about 45% of the M6 tracks above it. Sign-off reads the same copy, which is the LEF that the layout was made with. The bank's Liberty at SS, TT and FF is written from the routed bank one corner a session, from constraints without a driving cell on the clock port (``sdc/wcc_bank_views.sdc``). The top's GDS merges the routed bank's GDS. ``top-route-8`` used the views of ``bank-route-4``, and the bank has since been routed again (``bank-route-6``).

Open
----

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Top detailed route
     - 64,652 router violations after the first pass
     - ``top-route-8``
   * - Top setup and hold
     - setup -376.1 ps at SS, hold -144.7 ps at SS and -135.9 ps at FF
     - ``wcc_top_s8r1``
   * - Flat timing across both levels
     - setup -882.0 ps and hold -161.7 ps at SS in functional mode
     - ``make flat-timing`` on ``top-route-8`` with ``bank-route-4``
   * - Top static drop
     - 5.84% on ``VDD`` and 5.30% on ``VSS`` against 2%
     - ``wcc_top_s8r1``
   * - Port budgets
     - setup at SS of -128.1 ps (host inputs), -147.7 ps (media inputs) and -29.0 ps (host outputs), hold at FF of -27.6 ps (``media_busy``) and -2.0 ps (``host_req_valid``)
     - ``top-route-8``
   * - Sensor control hold
     - -23.8 ps at FF into ``u_sensor/trim[3]``
     - ``wcc_top_s8r1``
   * - Warning synchronizer placement
     - first flop 895.5 um from the sensor's ``warn`` pin, against 30 um (``check-warn-wire``)
     - ``top-route-8``
   * - Top LVS
     - 1,994 shorts in the traced layout
     - ``wcc_top_s8r1_lvs``
