release	sdc	corner	kind	object	value	source
2.2	mre_func.sdc	slow	period_ps	clk	889.0	build/signoff/full_eco2
2.2	mre_func.sdc	slow	net	_08882_	1	build/signoff/full_eco2
2.2	mre_func.sdc	slow	gate	spare_c35_nor0	1	build/signoff/full_eco2
2.2	mre_func.sdc	slow	gate	spare_c38_nor1	1	build/signoff/full_eco2
2.2	mre_func.sdc	slow	path_slack_ps	spare_c35_nor0/B>u_editor.cap_ttl_edit	490.2	build/signoff/full_eco2
2.2	mre_func.sdc	slow	path_slack_ps	spare_c35_nor0/B>u_editor.cap_ttl_place[0]	465.7	build/signoff/full_eco2
2.2	mre_func.sdc	slow	path_slack_ps	spare_c35_nor0/B>u_editor.cap_ttl_place[1]	452.6	build/signoff/full_eco2
2.2	mre_func.sdc	slow	path_slack_ps	spare_c38_nor1/B>u_editor.cap_ttl_place[2]	505.6	build/signoff/full_eco2
2.2	mre_func.sdc	slow	worst_slack_ps	u_editor.cap_ttl_edit	250.1	build/signoff/full_eco2
2.2	mre_func.sdc	slow	worst_slack_ps	u_editor.cap_ttl_place[0]	225.5	build/signoff/full_eco2
2.2	mre_func.sdc	slow	worst_slack_ps	u_editor.cap_ttl_place[1]	219.6	build/signoff/full_eco2
2.2	mre_func.sdc	slow	worst_slack_ps	u_editor.cap_ttl_place[2]	227.0	build/signoff/full_eco2
2.2	mre_func.sdc	slow	worst_slack_ps	u_editor.cap_profile[53]	573.7	build/signoff/full_eco2
2.2	mre_func.sdc	slow	slew_ps	u_editor.u_prof.u_macro/rd_out[53]	21.5	build/signoff/full_eco2
2.2	mre_func.sdc	slow	slew_ps	spare_c35_nor0/B	28.7	build/signoff/full_eco2
2.2	mre_func.sdc	slow	slew_ps	spare_c38_nor1/B	28.7	build/signoff/full_eco2
2.2	mre_func.sdc	slow	slew_ps	u_editor.cap_profile[53]/D	28.7	build/signoff/full_eco2
