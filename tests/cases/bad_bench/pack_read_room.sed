s/issue_fits = issue_fits || ((issue_words == 3'(k)) && room\[k\]);/issue_fits = issue_fits || ((issue_words == 3'(k)) \&\& (committed <= 4'(CAPACITY - 2 - k)));/
