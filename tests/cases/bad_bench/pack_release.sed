s/merge_release      <= 4'(build_words) - 4'(build_used);/merge_release      <= (build_used > build_words) ? 4'd0 : 4'(build_words) - 4'(build_used);/
