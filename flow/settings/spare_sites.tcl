# ============================================================================
# spare_sites.tcl   spare sites of a planned change
# ============================================================================

# No change is planned after release 1.3. The sites below held the 1.3
# change (OUT_STALLS and the revision), which the RTL now carries, so they
# are switched off and a layout made from the RTL gets the grid clusters
# alone. The settings below stay as the pattern for the next change.
set site_plan_active     0

set site_tie_master      sky130_fd_sc_hd__conb_1
set site_row_fill        0.75     ;# share of a site row taken by cells

# ----------------------------------------------------------------------------
# Counter site
# ----------------------------------------------------------------------------

# The whole OUT_STALLS counter twice over, in one block beside START and
# leaning toward the output unit. The block is split into parts of its own
# tie pair each, so that no tie net carries more than about 60 inputs. It
# goes in with the grid clusters, before the scan stitch.
set site_counter_anchor  {{^u_regs\.start\$}}
set site_counter_toward  u_out
set site_counter_lean    60.0     ;# um from START to the site's middle
set site_counter_window  300.0    ;# um around that point
set site_counter_width   80.0     ;# um
set site_counter_clear   10.0     ;# um from other clusters
set site_counter_parts   4

# The trial mapper keeps a counter's flops together only in a cluster with
# a free flop for each of its 16 bits, so the flops are dealt to the parts
# in blocks of 16 and the other kinds evenly.
set site_counter_blocks  {dff 16}

# The flops are of drive 2: a count bit drives its scan successor, up to
# five gates of the counter and a buf_8, and on sdfrtp_1 one such output
# reached a 1.27 ns edge at ss in the trial.
set site_counter_mix {
    dff    sky130_fd_sc_hd__sdfrtp_2        32
    nand   sky130_fd_sc_hd__nand2_2         60
    nor    sky130_fd_sc_hd__nor2_2          70
    oai    sky130_fd_sc_hd__o21ai_2         24
    aoi    sky130_fd_sc_hd__a21oi_2          8
    xor    sky130_fd_sc_hd__xor2_2          16
    inv    sky130_fd_sc_hd__inv_2           24
    bufx   sky130_fd_sc_hd__buf_8           16
    buf    sky130_fd_sc_hd__buf_2            4
    dly    sky130_fd_sc_hd__dlygate4sd3_1    2
    diode  sky130_fd_sc_hd__diode_2          2
}

# ----------------------------------------------------------------------------
# Read sites
# ----------------------------------------------------------------------------

# Placed after the timing-driven placement and its repair, which move the
# registers. Registers within the radius of a group's first one share a
# site with one tie pair. An answer register's old D net is driven by an
# o21ai_0, which can reach an AND-OR only a few tens of um away. An anchor
# port:NAME stands for the cells that the port's net drives (its buffer).
set site_read_radius     15.0     ;# um
set site_read_window     150.0    ;# um around a group's middle
set site_read_width      16.0     ;# um
set site_read_clear      2.0      ;# um from other clusters

set site_read_groups {
    answer {
        anchors      {{^u_regs\.core_rdata\[([0-9]|1[0-5])\]\$} {^u_regs\.core_ok\$}}
        registers    17
        per_register {ao   sky130_fd_sc_hd__a21o_1  2}
        per_group    {buf  sky130_fd_sc_hd__buf_2   1}
    }
    tap {
        anchors      {{^u_regs\.access_state\[} {^u_regs\.u_request_sync\.q\$}
                      {^u_ring\.ring_addr\[} {^u_ring\.ring_we\$}}
        registers    12
        per_register {bufx sky130_fd_sc_hd__buf_8   1}
        per_group    {}
    }
    link {
        anchors      {{^u_out\.cmp_valid\$} port:cmp_ready}
        registers    2
        per_register {bufx sky130_fd_sc_hd__buf_8   1}
        per_group    {}
    }
}
