<!DOCTYPE html>
<html xmlns="http://www.w3.org/1999/xhtml" xml:lang="en" lang="en">
<head>
<meta charset="utf-8" />
<meta name="viewport" content="width=device-width, initial-scale=1" />
<meta name="generator" content="Docutils 0.19: https://docutils.sourceforge.io/" />
<title>Plan of the lookup engine</title>
<style type="text/css">

/* Minimal style sheet for the HTML output of Docutils.                    */
/*                                                                         */
/* :Author: Günter Milde, based on html4css1.css by David Goodger          */
/* :Id: $Id: minimal.css 9079 2022-06-19 14:00:56Z milde $                                                               */
/* :Copyright: © 2015, 2021 Günter Milde.                                  */
/* :License: Released under the terms of the `2-Clause BSD license`_,      */
/*    in short:                                                            */
/*                                                                         */
/*    Copying and distribution of this file, with or without modification, */
/*    are permitted in any medium without royalty provided the copyright   */
/*    notice and this notice are preserved.                                */
/*                                                                         */
/*    This file is offered as-is, without any warranty.                    */
/*                                                                         */
/* .. _2-Clause BSD license: http://www.spdx.org/licenses/BSD-2-Clause     */

/* This CSS3 stylesheet defines rules for Docutils elements without        */
/* HTML equivalent. It is required to make the document semantics visible. */
/*                                                                         */
/* .. _validates: http://jigsaw.w3.org/css-validator/validator$link        */

/* titles */
p.topic-title,
p.admonition-title,
p.system-message-title {
  font-weight: bold;
}
p.sidebar-title,
p.rubric {
  font-weight: bold;
  font-size: larger;
}
p.rubric {
  color: maroon;
}
p.subtitle,
p.section-subtitle,
p.sidebar-subtitle {
  font-weight: bold;
  margin-top: -0.5em;
}
h1 + p.subtitle {
  font-size: 1.6em;
}
a.toc-backref {
  color: inherit;
  text-decoration: none;
}

/* Warnings, Errors */
.system-messages h2,
.system-message-title,
span.problematic {
  color: red;
}

/* Inline Literals */
.docutils.literal {
  font-family: monospace;
  white-space: pre-wrap;
}
/* do not wrap at hyphens and similar: */
.literal > span.pre { white-space: nowrap; }

/* Lists */

/* compact and simple lists: no margin between items */
.simple  li, .simple  ul, .simple  ol,
.compact li, .compact ul, .compact ol,
.simple  > li p, dl.simple  > dd,
.compact > li p, dl.compact > dd {
  margin-top: 0;
  margin-bottom: 0;
}
/* Nested Paragraphs */
p:first-child { margin-top: 0; }
p:last-child { margin-bottom: 0; }
details > p:last-child { margin-bottom: 1em; }

/* Table of Contents */
.contents ul.auto-toc { /* section numbers present */
  list-style-type: none;
}

/* Enumerated Lists */
ol.arabic     { list-style: decimal }
ol.loweralpha { list-style: lower-alpha }
ol.upperalpha { list-style: upper-alpha }
ol.lowerroman { list-style: lower-roman }
ol.upperroman { list-style: upper-roman }

/* Definition Lists and Derivatives */
dt .classifier { font-style: italic }
dt .classifier:before {
  font-style: normal;
  margin: 0.5em;
  content: ":";
}
/* Field Lists and similar */
/* bold field name, content starts on the same line */
dl.field-list,
dl.option-list,
dl.docinfo {
  display: flow-root;
}
dl.field-list > dt,
dl.option-list > dt,
dl.docinfo > dt {
  font-weight: bold;
  clear: left;
  float: left;
  margin: 0;
  padding: 0;
  padding-right: 0.2em;
}
/* Offset for field content (corresponds to the --field-name-limit option) */
dl.field-list > dd,
dl.option-list > dd,
dl.docinfo > dd {
  margin-left:  9em; /* ca. 14 chars in the test examples, fit all Docinfo fields */
}
/* start nested lists on new line */
dd > dl:first-child,
dd > ul:first-child,
dd > ol:first-child {
  clear: left;
}
/* start field-body on a new line after long field names */
dl.field-list > dd > *:first-child,
dl.option-list > dd > *:first-child
{
  display: inline-block;
  width: 100%;
  margin: 0;
}

/* Bibliographic Fields (docinfo) */
dl.docinfo pre.address {
  font: inherit;
  margin: 0.5em 0;
}
dl.docinfo > dd.authors > p { margin: 0; }

/* Option Lists */
dl.option-list > dt { font-weight: normal; }
span.option { white-space: nowrap; }

/* Footnotes and Citations  */

.footnote, .citation { margin: 1em 0; } /* default paragraph skip (Firefox) */
/* hanging indent */
.citation { padding-left: 2em; }
.footnote { padding-left: 1.7em; }
.footnote.superscript { padding-left: 1.0em; }
.citation > .label { margin-left: -2em; }
.footnote > .label { margin-left: -1.7em; }
.footnote.superscript > .label { margin-left: -1.0em; }

.footnote > .label + *,
.citation > .label + * {
  display: inline-block;
  margin-top: 0;
  vertical-align: top;
}
.footnote > .backrefs + *,
.citation > .backrefs + * {
  margin-top: 0;
}
.footnote > .label + p, .footnote > .backrefs + p,
.citation > .label + p, .citation > .backrefs + p {
  display: inline;
  vertical-align: inherit;
}

.backrefs { user-select: none; }
.backrefs > a { font-style: italic; }

/* superscript footnotes */
a[role="doc-noteref"].superscript,
.footnote.superscript > .label,
.footnote.superscript > .backrefs {
  vertical-align: super;
  font-size: smaller;
  line-height: 1;
}
a[role="doc-noteref"].superscript > .fn-bracket,
.footnote.superscript > .label > .fn-bracket {
  /* hide brackets in display but leave for copy/paste */
  display: inline-block;
  width: 0;
  overflow: hidden;
}
[role="doc-noteref"].superscript + [role="doc-noteref"].superscript {
  padding-left: 0.15em; /* separate consecutive footnote references */
  /* TODO: unfortunately, "+" also selects with text between the references. */
}

/* Alignment */
.align-left   {
  text-align: left;
  margin-right: auto;
}
.align-center {
  text-align: center;
  margin-left: auto;
  margin-right: auto;
}
.align-right  {
  text-align: right;
  margin-left: auto;
}
.align-top    { vertical-align: top; }
.align-middle { vertical-align: middle; }
.align-bottom { vertical-align: bottom; }

/* reset inner alignment in figures and tables */
figure.align-left, figure.align-right,
table.align-left, table.align-center, table.align-right {
  text-align: inherit;
}

/* Text Blocks */
.topic { margin: 1em 2em; }
.sidebar,
.admonition,
.system-message {
  margin: 1em 2em;
  border: thin solid;
  padding: 0.5em 1em;
}
div.line-block { display: block; }
div.line-block div.line-block, pre { margin-left: 2em; }

/* Code line numbers: dropped when copying text from the page */
pre.code .ln { display: none; }
pre.code code:before {
  content: attr(data-lineno); /* …, none) fallback not supported by any browser */
  color: gray;
}

/* Tables */
table {
  border-collapse: collapse;
}
td, th {
  border: thin solid silver;
  padding: 0 1ex;
}
.borderless td, .borderless th {
  border: 0;
  padding: 0;
  padding-right: 0.5em /* separate table cells */
}

table > caption {
  text-align: left;
  margin-top: 0.2em;
  margin-bottom: 0.2em;
}
table.captionbelow {
  caption-side: bottom;
}

/* Document Header and Footer */
header { border-bottom: 1px solid black; }
footer { border-top: 1px solid black; }

/* Images are block-level by default in Docutils */
/* New HTML5 block elements: set display for older browsers */
img, header, footer, main, aside, nav, section, figure, video, details {
  display: block;
}
/* inline images */
p img, p video, figure img, figure video {
  display: inline;
}

</style>
<style type="text/css">

/* CSS31_ style sheet for the output of Docutils HTML writers.             */
/* Rules for easy reading and pre-defined style variants.                  */
/*                                                                         */
/* :Author: Günter Milde, based on html4css1.css by David Goodger          */
/* :Id: $Id: plain.css 9081 2022-06-19 20:23:12Z milde $                                                               */
/* :Copyright: © 2015 Günter Milde.                                        */
/* :License: Released under the terms of the `2-Clause BSD license`_,      */
/*    in short:                                                            */
/*                                                                         */
/*    Copying and distribution of this file, with or without modification, */
/*    are permitted in any medium without royalty provided the copyright   */
/*    notice and this notice are preserved.                                */
/*                                                                         */
/*    This file is offered as-is, without any warranty.                    */
/*                                                                         */
/* .. _2-Clause BSD license: http://www.spdx.org/licenses/BSD-2-Clause     */
/* .. _CSS3: https://www.w3.org/Style/CSS/                                 */


/* Document Structure */
/* ****************** */

/* "page layout" */
body {
  margin: 0;
  background-color: #dbdbdb;
  --field-indent: 9em; /* default indent of fields in field lists */
}
main, footer, header {
  line-height:1.6;
  /* avoid long lines --> better reading */
  /* optimum is 45…75 characters/line <http://webtypography.net/2.1.2> */
  /* OTOH: lines should not be too short because of missing hyphenation, */
  max-width: 50rem;
  padding: 1px 2%; /* 1px on top avoids grey bar above title (mozilla) */
  margin: auto;
}
main {
  counter-reset: table figure;
  background-color: white;
}
footer, header {
  font-size: smaller;
  padding: 0.5em 2%;
  border: none;
}

/* Table of Contents */
ul.auto-toc > li > p {
  padding-left: 1em;
  text-indent: -1em;
}
nav.contents ul {
  padding-left: 1em;
}
main > nav.contents ul ul ul ul:not(.auto-toc) {
  list-style-type: '\2B29\ ';
}
main > nav.contents ul ul ul ul ul:not(.auto-toc) {
  list-style-type: '\2B1D\ ';
}

/* Transitions */
hr.docutils {
  width: 80%;
  margin-top: 1em;
  margin-bottom: 1em;
  clear: both;
}

/* Paragraphs */

/* vertical space (parskip) */
p, ol, ul, dl, li,
div.line-block,
.footnote, .citation,
div > math,
table {
  margin-top: 0.5em;
  margin-bottom: 0.5em;
}

h1, h2, h3, h4, h5, h6,
dd, details > p:last-child {
  margin-bottom: 0.5em;
}

/* Lists */
/* ===== */

/* Definition Lists */
/* Indent lists nested in definition lists */
dd > ul:only-child, dd > ol:only-child { padding-left: 1em; }

/* Description Lists */
/* styled like in most dictionaries, encyclopedias etc. */
dl.description {
  display: flow-root;
}
dl.description > dt {
  font-weight: bold;
  clear: left;
  float: left;
  margin: 0;
  padding: 0;
  padding-right: 0.3em;
}
dl.description > dd:after {
  display: table;
  content: "";
  clear: left; /* clearfix for empty descriptions */
}

/* Field Lists */

dl.field-list > dd,
dl.docinfo > dd {
  margin-left: var(--field-indent); /* adapted in media queries or HTML */
}

/* example for custom field-name width */
dl.field-list.narrow > dd {
  --field-indent: 5em;
}
/* run-in: start field-body on same line after long field names */
dl.field-list.run-in > dd p {
  display: block;
}

/* Bibliographic Fields */

/* generally, bibliographic fields use dl.docinfo */
/* but dedication and abstract are placed into divs */
div.abstract p.topic-title {
  text-align: center;
}
div.dedication {
  margin: 2em 5em;
  text-align: center;
  font-style: italic;
}
div.dedication p.topic-title {
  font-style: normal;
}

/* disclosures */
details { padding-left: 1em; }
summary { margin-left: -1em; }

/* Text Blocks */
/* =========== */

/* Literal Blocks */
pre.literal-block, pre.doctest-block,
pre.math, pre.code {
  font-family: monospace;
}

/* Block Quotes and Topics */
bockquote { margin: 1em 2em; }
blockquote p.attribution,
.topic p.attribution {
  text-align: right;
  margin-left: 20%;
}

/* Tables */
/* ====== */

/* th { vertical-align: bottom; } */

table tr { text-align: left; }

/* "booktabs" style (no vertical lines) */
table.booktabs {
  border: 0;
  border-top: 2px solid;
  border-bottom: 2px solid;
  border-collapse: collapse;
}
table.booktabs * {
  border: 0;
}
table.booktabs th {
  border-bottom: thin solid;
}

/* numbered tables (counter defined in div.document) */
table.numbered > caption:before {
  counter-increment: table;
  content: "Table " counter(table) ": ";
  font-weight: bold;
}

/* Explicit Markup Blocks */
/* ====================== */

/* Footnotes and Citations */
/* ----------------------- */

/* line on the left */
.footnote-list {
  border-left: solid thin;
  padding-left: 0.25em;
}

/* Directives */
/* ---------- */

/* Body Elements */
/* ~~~~~~~~~~~~~ */

/* Images and Figures */

/* let content flow to the side of aligned images and figures */
figure.align-left,
img.align-left,
video.align-left,
object.align-left {
  clear: left;
  float: left;
  margin-right: 1em;
}
figure.align-right,
img.align-right,
video.align-right,
object.align-right {
  clear: right;
  float: right;
  margin-left: 1em;
}
/* Stop floating sidebars, images and figures */
h1, h2, h3, h4, footer, header { clear: both; }

/* Numbered figures */
figure.numbered > figcaption > p:before {
  counter-increment: figure;
  content: "Figure " counter(figure) ": ";
  font-weight: bold;
}

/* Admonitions and System Messages */
.caution p.admonition-title,
.attention p.admonition-title,
.danger p.admonition-title,
.error p.admonition-title,
.warning p.admonition-title,
div.error {
  color: red;
}

/* Sidebar */
/* Move right. In a layout with fixed margins, */
/* it can be moved into the margin.            */
aside.sidebar {
  width: 30%;
  max-width: 26em;
  float: right;
  clear: right;
  margin-left: 1em;
  margin-right: -1%;
  background-color: #fffffa;
}


/* Code */
pre.code { padding: 0.7ex }
pre.code, code { background-color: #eeeeee }
/* basic highlighting: for a complete scheme, see */
/* https://docutils.sourceforge.io/sandbox/stylesheets/ */
pre.code .comment, code .comment { color: #5C6576 }
pre.code .keyword, code .keyword { color: #3B0D06; font-weight: bold }
pre.code .literal.string, code .literal.string { color: #0C5404 }
pre.code .name.builtin, code .name.builtin { color: #352B84 }
pre.code .deleted, code .deleted { background-color: #DEB0A1}
pre.code .inserted, code .inserted { background-color: #A3D289}

/* Math */
/* for math-output=MathML (for math-output=HTML, see math.css) */
math .boldsymbol {
  font-weight: bold;
}
mstyle.mathscr, mi.mathscr {
  font-family: STIX;
}

/* Epigraph           */
/* Highlights         */
/* Pull-Quote         */
/* Compound Paragraph */
/* Container          */

/* Inline Markup */
/* ============= */

sup, sub { line-height: 0.8; } /* do not add leading for lines with sup/sub */

/* Inline Literals                                          */
/* possible values: normal, nowrap, pre, pre-wrap, pre-line */
/*   span.docutils.literal { white-space: pre-wrap; }       */

/* Hyperlink References */
a { text-decoration: none; }

/* External Targets       */
/*   span.target.external */
/* Internal Targets       */
/*   span.target.internal */
/* Footnote References    */
/*   a[role="doc-noteref"] */
/* Citation References    */
/*   a.citation-reference */

</style>
</head>
<body>
<main id="plan-of-the-lookup-engine">
<h1 class="title">Plan of the lookup engine</h1>

<p>The lookup engine takes a 256-bit key from the host, hashes it to a bucket of a hash table in remote memory and fetches that
bucket with an RDMA READ. It scans the bucket's fingerprints, follows an item or overflow pointer, reads the item, checks it
and returns the result to the host. Every remote access goes through the transport engine and takes a round trip of about
2,000 cycles, so a lookup spends nearly all of its life waiting. The design is built around keeping 512 lookups in flight,
each in its own context, while the logic that touches a lookup runs for only a few dozen cycles of it.</p>
<p>The block is <span class="docutils literal">lookup_engine</span>, one flat design in ASAP7 at 1.0625 GHz (941 ps), with about 56,500 standard cells as placed
and 24 SRAM macros. We keep it flat because a placed-and-routed run of this size fits the machine, and a partition would add
port budgets, abstracts and their correlation without shortening that run. The ports, formats, registers and the outcome of
every case are given in Interface of the lookup engine. This document covers the inside of the block and its physical design.</p>
<section id="a-lookup-step-by-step">
<h2>A lookup step by step</h2>
<p>Take a hit in the first bucket as an example.</p>
<ol class="arabic simple">
<li><p>Intake takes the request, hashes the key with CRC-64 in four cycles, forms the bucket address, takes a free context,
writes the key, hash, address and state words into the context store and marks the context pending for issue.</p></li>
<li><p>Issue picks the context, reads its address and state words, and sends a 64-byte READ for the bucket when a credit is held.</p></li>
<li><p>The bucket returns as one beat on <span class="docutils literal">rsp_*</span>. The response ingress checks that the context has a READ outstanding, reads the
context and passes the beat to compare.</p></li>
<li><p>Compare finds the first slot whose fingerprint matches. The decision writes the item pointer back to the context and,
once the write has landed, marks the context pending again.</p></li>
<li><p>Issue sends the item READ (one to four beats). The item's beats pass the ingress into verify and into a slot of the item
buffer.</p></li>
<li><p>Verify checks the CRC-32C, the version and the key. On a hit the record and the item's beats go to the completion stage
and leave on <span class="docutils literal">cpl_*</span>. The context is freed when its record enters the record queue.</p></li>
</ol>
<p>A miss, a chain of overflow buckets, a re-read or an error takes the same path and differs only in the decision at step 4
or 6.</p>
</section>
<section id="units">
<h2>Units</h2>
<p>Every unit is one module in its own file. The macros, clock gates and synchronizers sit behind wrappers (<span class="docutils literal">sram_256x64</span>,
<span class="docutils literal">sram_128x64_2p</span>, <span class="docutils literal">sram_64x256</span>, <span class="docutils literal">clock_gate</span>, <span class="docutils literal">sync_2ff</span>, <span class="docutils literal">reset_sync</span>).</p>
<section id="intake">
<h3>Intake</h3>
<p>Intake hashes the key at 64 bits a cycle, which is why it takes at most one request every four cycles. Each bit of the hash
loop is an XOR of at most 74 inputs. The context comes from a 512-bit free map through a two-level priority encoder. The
42-bit bucket add has a cycle of its own after the hash, and the context is then written to the seven fields of its bank
and its pending bit is set. The conditions that hold <span class="docutils literal">hreq_ready</span>
low are given in Interface of the lookup engine, Host request.</p>
</section>
<section id="context-store">
<h3>Context store</h3>
<p>The store holds 512 contexts in 14 <span class="docutils literal">sram_256x64</span> macros. Each context has seven 64-bit fields: key words 0 to 3, the hash
word (fingerprint and current bucket address), the address word (current READ address, and after a key mismatch the item
pointer that failed) and the state word (tag, queue pair, phase, bucket depth, resume slot and retry count). The fields are
split over two banks by context bit 0, and context bits 8:1 address the macro.</p>
<p>Field <em>i</em> of bank 0 and field <em>i</em> of bank 1 form a facing pair, with one 64-bit bank mux and its output register in the
channel between them. Because each pair has a single mux and output register, the store gives one read per cycle across both
banks, never one per bank. Response reads go ahead of issue reads. Writes go per bank, and each bank decides in this order:</p>
<ol class="arabic simple">
<li><p>a write-back, when its write-back queue holds two or more entries,</p></li>
<li><p>the read of the cycle, if it falls in this bank,</p></li>
<li><p>a write-back, when the bank is not read,</p></li>
<li><p>the intake write.</p></li>
</ol>
<p>Each bank has a write-back queue of four entries. A response read refused by rule 1 waits in RSP0. A context is marked
pending for its next READ only after its write-back has reached the macro, so a response never meets stale state.</p>
<p>Beside the macros, a flop array holds three bits per context: READ outstanding, response kind (bucket or item) and pending
issue. The ingress reads it on a beat's arrival, so a beat is checked and steered before the macros answer.</p>
</section>
<section id="issue">
<h3>Issue</h3>
<p>Issue picks a pending context round robin, reads its address and state words, builds the READ and sends it when a credit is
held. The pointer moves past each issued context, so a context that becomes pending again waits behind all those that were
pending before it. Responses never wait for credits, because a context's next READ is a pending bit and not a request queued
toward the transport engine. The credit counter counts <span class="docutils literal">rreq_credit</span> only while <span class="docutils literal">rreq_active</span> is high.</p>
</section>
<section id="response-ingress">
<h3>Response ingress</h3>
<p><span class="docutils literal">rsp_tready</span> is registered, so a beat can still arrive in the cycle after it falls. A two-entry skid buffer takes that beat.
Beats are admitted by reservation. <span class="docutils literal">rsp_tready</span> falls while any of these is short of what the beats in the skid buffer and
in RSP0 to RSP4 could still need:</p>
<ul class="simple">
<li><p>free item buffer slots,</p></li>
<li><p>unreserved completion stage entries,</p></li>
<li><p>free write-back queue entries,</p></li>
<li><p>free places in the record queue, one for each response in flight that can still produce a record.</p></li>
</ul>
<p>The last item matters because misses take no item slot and no write-back entry. Without it, nine back-to-back bucket
responses that all miss while <span class="docutils literal">cpl_ready</span> is low would overflow the record queue of eight.</p>
<p>The pipeline has five stages.</p>
<table>
<colgroup>
<col style="width: 10.0%" />
<col style="width: 90.0%" />
</colgroup>
<thead>
<tr><th class="head"><p>stage</p></th>
<th class="head"><p>work</p></th>
</tr>
</thead>
<tbody>
<tr><td><p>RSP0</p></td>
<td><p>ingress register. Read of the flop array, drop of unexpected beats, context read started on a response's first beat.
A refused context read waits here.</p></td>
</tr>
<tr><td><p>RSP1</p></td>
<td><p>macro read, first half of the CRC-32C data term</p></td>
</tr>
<tr><td><p>RSP2</p></td>
<td><p>bank mux register, second half of the data term</p></td>
</tr>
<tr><td><p>RSP3</p></td>
<td><p>compare (bucket) or verify (item)</p></td>
</tr>
<tr><td><p>RSP4</p></td>
<td><p>decision, write-back, completion record, release of the item slot on any outcome but a hit</p></td>
</tr>
</tbody>
</table>
</section>
<section id="compare">
<h3>Compare</h3>
<p>Compare scans the slots of a bucket in one cycle by the rules in Interface of the lookup engine, Bucket, starting at the
resume slot held in the state word. The outcome is an item READ, a READ of the next bucket, a miss or the chain limit after
four buckets.</p>
<p>After a key mismatch the bucket is read again and the scan resumes at the failed slot. The failed item pointer is kept in
the address word, and the slot is skipped only if its pointer is unchanged. A changed slot is examined again and counts as a
retry. This matters when a remote writer moves a key while we look it up. Suppose key K sits in slot 3 with pointer P1, and
the writer moves K to P2 and reuses P1 for key J. Our item READ returns J, whole and valid. If we simply resumed after slot 3,
an unoccupied slot 4 would end the lookup as a miss although K was in the table throughout. With the pointer check, slot 3
now points at P2 and K is found.</p>
</section>
<section id="verify">
<h3>Verify</h3>
<p>Verify checks the CRC first, then the version and then the key. The running CRC-32C is split into a data term of the 512-bit
beat, computed over RSP1 and RSP2 (up to 276 inputs per bit), and a one-cycle loop on the 32-bit state (up to 21 inputs). The
whole item including its trailer is checked against the CRC-32C residue, so every beat uses the same matrix whatever the item
length. Re-reads and the retry count follow Interface of the lookup engine, Item.</p>
</section>
<section id="item-buffer">
<h3>Item buffer</h3>
<p>Eight <span class="docutils literal">sram_128x64_2p</span> macros side by side hold 32 slots of four 512-bit beats. A slot is taken at an item's first beat. On
a hit it is freed when the last beat has left for the completion stage. On any other outcome (re-read, key mismatch,
inconsistent, transport error) it is freed at the decision. At the target rate a slot is held for about ten cycles, so one or
two slots are busy and the rest absorb bursts of item responses and stalls of <span class="docutils literal">cpl_ready</span>.</p>
</section>
<section id="completion">
<h3>Completion</h3>
<p>Completion assembles the record and streams the record and item beats through two <span class="docutils literal">sram_64x256</span> macros, which together
form a stage of 64 beats of 512 bits. Each decision reserves stage entries for its record and, on a hit, its item's beats.
Records wait in a queue of eight in flops.</p>
<p>The macros are single-ported. A beat that goes through them costs a write and a read, so the stage alone would give only
half a beat per cycle, while four-beat hits at one lookup per eight cycles need 0.625. Beats therefore bypass the macros
while the stage is empty and <span class="docutils literal">cpl_ready</span> is high. Once the stage holds beats it only drains, one beat per cycle, and new
beats wait in the item buffer and the record queue. A backlog of <em>B</em> beats clears in <em>B</em> cycles and the bypass resumes.</p>
</section>
<section id="ring-node">
<h3>Ring node</h3>
<p>The ring node runs on <span class="docutils literal">ring_clk</span> and serves the frames for its <span class="docutils literal">RING_NODE_ID</span> (frame format and registers in Interface of
the lookup engine, Configuration ring). The core keeps its own copy of the configuration in <span class="docutils literal">core_config</span>.</p>
<p>Two four-phase handshakes with held data cross between the domains. The ring node sends the configuration (<span class="docutils literal">enable</span>,
<span class="docutils literal">table_mask</span> and <span class="docutils literal">retry_limit</span>, 51 bits) to the core, and the core returns a snapshot of the seven counters (224 bits). A
third signal, <span class="docutils literal">cfg_needed</span>, is a core level that a core reset sets and a full configuration clears. It is synchronized into
<span class="docutils literal">ring_clk</span>, and the ring node sends the configuration while it is high. We use a level because a short core reset (three
cycles, 2.8 ns) with the handshake idle may be missed by a synchronizer, and an idle handshake looks the same before and
after the reset. Without the level the core would wait for a configuration that is never sent, with <span class="docutils literal">hreq_ready</span> low.</p>
</section>
</section>
<section id="throughput-and-latency">
<h2>Throughput and latency</h2>
<p>A lookup that hits in its first bucket makes two READs. It holds its context for two round trips and about 34 cycles of
pipeline and queueing, about 4,034 cycles in all. By Little's law, one lookup per eight cycles needs 4,034 / 8 = 505
contexts, so the throughput target fixes the count at 512. With 512 contexts a lookup may hold its context for 4,096 cycles,
which leaves 96 cycles for both passes through the pipeline, 62 more than the estimate. If trial synthesis is over size we
correct the planned size and the outline, never the context count. With 448 or 384 contexts the interval would be 9.0 or
10.5 cycles.</p>
<table>
<thead>
<tr><th class="head"><p>resource</p></th>
<th class="head"><p>demand at one lookup per 8 cycles</p></th>
<th class="head"><p>use</p></th>
</tr>
</thead>
<tbody>
<tr><td><p>context reads (one per cycle across both banks)</p></td>
<td><p>4: two issue reads, two response reads</p></td>
<td><p>0.5</p></td>
</tr>
<tr><td><p>bank cycles (two banks, a read or a write each)</p></td>
<td><p>4 reads, 3 writes (intake and two write-backs)</p></td>
<td><p>7 of 16</p></td>
</tr>
<tr><td><p>intake (one request per 4 cycles)</p></td>
<td><p>1 request</p></td>
<td><p>0.5</p></td>
</tr>
<tr><td><p>response beats (one per cycle)</p></td>
<td><p>1 bucket beat and up to 4 item beats</p></td>
<td><p>up to 0.625</p></td>
</tr>
<tr><td><p>completion beats in the bypass (one per cycle)</p></td>
<td><p>1 record and up to 4 item beats</p></td>
<td><p>up to 0.625</p></td>
</tr>
</tbody>
</table>
<p>The testbench measures the interval in steady state and prints it as <span class="docutils literal">FIGURE lookup_interval</span>. The limit is 8.0 cycles.</p>
<section id="twelve-cycle-bound">
<h3>Twelve-cycle bound</h3>
<p>When the completion path is idle, the record of an item's lookup must reach <span class="docutils literal">cpl_valid</span> within twelve cycles of the item's
last beat on <span class="docutils literal">rsp_*</span>. The planned path takes about seven.</p>
<table>
<thead>
<tr><th class="head"><p>cycle</p></th>
<th class="head"><p>register reached by the last beat or its result</p></th>
</tr>
</thead>
<tbody>
<tr><td><p>1</p></td>
<td><p>skid buffer at the <span class="docutils literal">rsp_*</span> input</p></td>
</tr>
<tr><td><p>2</p></td>
<td><p>RSP0</p></td>
</tr>
<tr><td><p>3</p></td>
<td><p>RSP1</p></td>
</tr>
<tr><td><p>4</p></td>
<td><p>RSP2</p></td>
</tr>
<tr><td><p>5</p></td>
<td><p>RSP3, CRC loop and checks</p></td>
</tr>
<tr><td><p>6</p></td>
<td><p>RSP4, decision and record</p></td>
</tr>
<tr><td><p>7</p></td>
<td><p>completion output register, <span class="docutils literal">cpl_valid</span> rises</p></td>
</tr>
</tbody>
</table>
<p>The other five cycles are the margin for a one-beat item whose context read has to wait in RSP0 for write-backs.</p>
</section>
</section>
<section id="clocks-resets-and-test">
<h2>Clocks, resets and test</h2>
<p>Two clocks enter the block. <span class="docutils literal">clk</span> (941 ps) drives everything but the ring node, and <span class="docutils literal">ring_clk</span> (4 ns) is asynchronous to
it. The only crossings are the two handshakes, <span class="docutils literal">cfg_needed</span> and the reset synchronizers, each through <span class="docutils literal">sync_2ff</span> or
<span class="docutils literal">reset_sync</span>. Every crossing is bounded in the constraints by a maximum delay with a written reason, never cut by a clock
group.</p>
<p>The specification's setup uncertainty is 28 ps and its hold uncertainty 8 ps. Timing is checked at SS (0.63 V, 100 C) with 5%
OCV, and hold also at FF. The macros have typical views only, so their delays get a further 10% derate.</p>
<p>Each reset is asserted asynchronously at its pin, synchronized by two flops in its own domain and used synchronously,
because ASAP7 has no scan flop with an asynchronous reset. A reset of one domain leaves the other running. What each one
does at the ports is given in Interface of the lookup engine, Resets.</p>
<p>The design has full scan with 16 chains. Chains 0 to 14 hold <span class="docutils literal">clk</span> registers and chain 15 the <span class="docutils literal">ring_clk</span> registers, so no
chain crosses clocks. Flops map to SDFH cells, whose inverted output the chains carry. Clock gates are ICG cells behind
<span class="docutils literal">clock_gate</span> with their test enable on <span class="docutils literal">scan_en</span>. The block has two modes, <span class="docutils literal">func</span> and <span class="docutils literal">shift</span>, with the port conditions
given in Interface of the lookup engine, Test mode. In <span class="docutils literal">shift</span> the constraints hold <span class="docutils literal">scan_en</span> and <span class="docutils literal">test_mode</span> at 1 by
case analysis, so the reset synchronizers are bypassed.</p>
</section>
<section id="floorplan">
<h2>Floorplan</h2>
<section id="size">
<h3>Size</h3>
<p>At 512 contexts the block holds about 56,500 standard cells as placed, before the clock tree (56,519 in runs/041). The tree
and the hold buffers, most of them at the macro inputs, add about 10,500 more (67,018 after the tree's repair in runs/041).
The hierarchical mapping of runs/001 (57,812 cells at synthesis) splits the logic by unit as follows.</p>
<table>
<thead>
<tr><th class="head"><p>unit</p></th>
<th class="head"><p>cells</p></th>
<th class="head"><p>flops</p></th>
</tr>
</thead>
<tbody>
<tr><td><p><span class="docutils literal">u_context_store</span></p></td>
<td><p>19,366</p></td>
<td><p>3,438</p></td>
</tr>
<tr><td><p><span class="docutils literal">u_response_ingress</span></p></td>
<td><p>15,272</p></td>
<td><p>3,532</p></td>
</tr>
<tr><td><p><span class="docutils literal">u_intake</span></p></td>
<td><p>8,968</p></td>
<td><p>1,347</p></td>
</tr>
<tr><td><p><span class="docutils literal">u_completion</span></p></td>
<td><p>7,205</p></td>
<td><p>2,087</p></td>
</tr>
<tr><td><p><span class="docutils literal">u_issue</span></p></td>
<td><p>2,925</p></td>
<td><p>118</p></td>
</tr>
<tr><td><p><span class="docutils literal">u_core_config</span></p></td>
<td><p>2,028</p></td>
<td><p>518</p></td>
</tr>
<tr><td><p><span class="docutils literal">u_ring_node</span></p></td>
<td><p>1,723</p></td>
<td><p>411</p></td>
</tr>
<tr><td><p><span class="docutils literal">u_item_buffer</span></p></td>
<td><p>311</p></td>
<td><p>43</p></td>
</tr>
<tr><td><p>reset synchronizers</p></td>
<td><p>14</p></td>
<td><p>4</p></td>
</tr>
</tbody>
</table>
<p>About 8,000 of these cells (8,005 INVx1 in that mapping) are inverters that restore the polarity of a flop, because every
ASAP7 flop with a scan twin has only a QN output.</p>
<p>The context count stays at 512 although the first estimate of about 48,000 cells was exceeded. One lookup per eight cycles
needs at least 505 contexts (Throughput and latency), and the review showed that 448 or 384 miss the interval (Design
review, DR8).</p>
<p>The locked <span class="docutils literal">cells</span> limit of 96,000 is a ceiling and not a size to reach. It was set at twice that first estimate because
synthesis settings alone can move a cell count by half.</p>
</section>
<section id="outline">
<h3>Outline</h3>
<p>Figures marked (estimate) rest on the typical-only views of the SRAM macros.</p>
<table>
<thead>
<tr><th class="head"><p>item</p></th>
<th class="head"><p>derivation</p></th>
<th class="head"><p>value</p></th>
</tr>
</thead>
<tbody>
<tr><td><p>standard cells</p></td>
<td><p>synthesized netlist after the scan swap (runs/011)</p></td>
<td><p>8,618 um2</p></td>
</tr>
<tr><td><p>macros</p></td>
<td><p>14 x 16.72 x 42 + 8 x 8.36 x 33.6 + 2 x 33.25 x 46.8</p></td>
<td><p>15,191 um2</p></td>
</tr>
<tr><td><p>core at 54% utilization</p></td>
<td><p>(8,618 + 15,191) / 0.54</p></td>
<td><p>44,090 um2</p></td>
</tr>
<tr><td><p>core at 1.6:1</p></td>
<td><p>width = 1.6 x height, on the placement grid</p></td>
<td><p>266.112 x 166.320 um</p></td>
</tr>
<tr><td><p>hold buffers at the macro inputs (estimate)</p></td>
<td><p>about 33 ps of padding at FF</p></td>
<td><p>about 5,000</p></td>
</tr>
</tbody>
</table>
<p>The synthesized area replaced the first estimate of 6,200 um2 in runs/011, and the outline is fixed from the RTL
freeze on. The placement and pin figures below were worked out on the first estimate's core of 252 x 157 um.</p>
</section>
<section id="placement">
<h3>Placement</h3>
<p>The die holds two vertical streams with the context store between them. The request stream runs down the west side, from the
host request pins through intake to issue and the READ pins. The response stream runs up the east side, from the response
pins through the ingress, verify and the item buffer to the completion stage and the completion pins.</p>
<pre class="code text literal-block"><code>        north:  hreq_* (west half)        clk      cpl_* (east half)
       +----------------------------------------------------------------+
       |  intake      |  context store           |  completion pair     |
west:  |              |  seven facing pairs      |  item buffer         |  east:
ring_* |  ring node   |  in three rows, with     |  (two rows)          |  rst_n,
       |              |  the bank muxes in the   |  verify              |  scan_*,
       |  issue       |  channels                |  response ingress    |  test_mode
       +----------------------------------------------------------------+
        south:  rreq_* (west half)                 rsp_* (east half)</code></pre>
<p>The context store is seven facing pairs of 16.72 x 42 um macros in three rows, pins inward to the channel that holds each
pair's bank mux. A row of three pairs is six macros (100 um), their 2 um halos (24 um) and three channels, about 142 um in
all. That leaves 110 um of the core width for both streams, so the three-pair row goes where the east column is narrowest
and the request stream keeps at least 30 um everywhere. The three rows take about 138 um of the 157 um core height with their
halos.</p>
<p>The item buffer sits just north of the response ingress as two rows of two facing pairs, each row about 60 um wide. A single
row of four pairs beside the three-pair row would leave the request stream about 20 um. The completion macros sit as a facing
pair below the completion pins, far enough from the edge for the output registers. The ring node sits by the west pins.</p>
<p>Macros are placed by script from the data flow, in R0 or MY only (their pins are on one edge on M4, and MY turns them toward
the logic), with 2 um halos and channels wide enough for their pins. A macro is flush with a core edge only where no row under
14 um would be left, because such rows get no tap cells.</p>
</section>
<section id="pins">
<h3>Pins</h3>
<p>The table is taken from the frozen outline (274.75 um by 174.96 um) with pins three tracks (0.144 um) apart, as
<span class="docutils literal">flow/pins.tcl</span> places them; its last two columns are read from the pins that the flow placed in the release run's
placement (<span class="docutils literal">3_2_place_iop.odb</span> of runs/055, by a probe that sorts each edge's pin centres).</p>
<table>
<thead>
<tr><th class="head"><p>edge</p></th>
<th class="head"><p>ports</p></th>
<th class="head"><p>pins</p></th>
<th class="head"><p>layer</p></th>
<th class="head"><p>at three tracks</p></th>
<th class="head"><p>longest run at
three tracks</p></th>
<th class="head"><p>most pins in
any 10 um</p></th>
</tr>
</thead>
<tbody>
<tr><td><p>north</p></td>
<td><p><span class="docutils literal">hreq_*</span> west half, <span class="docutils literal">clk</span>, <span class="docutils literal">cpl_*</span> east</p></td>
<td><p>838</p></td>
<td><p>M5</p></td>
<td><p>121 um of 275</p></td>
<td><p>137 (19.6 um)</p></td>
<td><p>70</p></td>
</tr>
<tr><td><p>south</p></td>
<td><p><span class="docutils literal">rreq_*</span> west half, <span class="docutils literal">rsp_*</span> east half</p></td>
<td><p>656</p></td>
<td><p>M5</p></td>
<td><p>94 um of 275</p></td>
<td><p>102 (14.5 um)</p></td>
<td><p>70</p></td>
</tr>
<tr><td><p>west</p></td>
<td><p><span class="docutils literal">ring_*</span></p></td>
<td><p>132</p></td>
<td><p>M4</p></td>
<td><p>19 um of 175</p></td>
<td><p>118 (16.9 um)</p></td>
<td><p>70</p></td>
</tr>
<tr><td><p>east</p></td>
<td><p><span class="docutils literal">rst_n</span>, <span class="docutils literal">scan_*</span>, <span class="docutils literal">test_mode</span></p></td>
<td><p>35</p></td>
<td><p>M4</p></td>
<td><p>5 um of 175</p></td>
<td><p>none (2.5 um)</p></td>
<td><p>5</p></td>
</tr>
</tbody>
</table>
<p>Both layers have a 48 nm pitch. The widest half edges are <span class="docutils literal">rsp_*</span> (525 pins, 75.6 um at three tracks of the 129 um
between 0.51 and 0.98 of the edge) and <span class="docutils literal">cpl_*</span> (515 pins, 74.2 um). Packing pins toward their targets makes them
locally as dense as the spacing allows: on every link edge some 10 um stretch holds 70 pins, the most that three tracks
fit, and the longest unbroken run at that spacing is 137 pins (19.6 um, north). The <span class="docutils literal">ring_*</span> pins take 30.2 um of the
west edge's 171 um, 118 of them in one run. The east pins keep an even spread, at least 2.5 um apart.</p>
<p>Within its half edge, each link pin is placed where the logic behind it sits. <span class="docutils literal">scripts/write_pin_targets.tcl</span> reads a
placed database and records, for every pin of the host, transport and ring links, the mean position along its edge of the
logic that the pin meets first: the loads of an input and the driver of an output, found through buffers and inverters.
<span class="docutils literal">flow/pins.tcl</span> sorts the pins of each half edge by these targets and places each as near its target as three tracks
(144 nm) between neighbours allow. The targets in <span class="docutils literal">flow/pin_targets.tcl</span> come from the placement of runs/051 (<span class="docutils literal">make <span class="pre">pin-targets</span></span>), whose pins were spread in bus order, so a handshake pin sat at the end of its bus, away from the logic it
drives. The pin of <span class="docutils literal">hreq_valid</span>, for example, was at x = 5.66 um, and its logic at about 56 um. <span class="docutils literal">clk</span> keeps the middle of
the north edge. The reset and test pins on the east edge keep their even spread, because the scan chains are stitched by
location and have no fixed first register.</p>
<p>After global placement, <span class="docutils literal">flow/port_cells.tcl</span> moves each port buffer into the row next to its pin, and detailed placement
legalizes it there. The port net is then about a micron long, and a long wire, where one remains, runs from the buffer to
the logic inside the core, where the estimate's per-layer fit holds. In runs/051 the placer had put the buffer of
<span class="docutils literal">hreq_valid</span> beside its two loads, so its port net ran 64 um along the die edge, where extraction found 0.107 fF/um against
the estimate's 0.186. That net alone set the six of the 200 worst setup paths that missed the 5% correlation target.
187 of the 1,661 port nets of runs/051's final database reach a cell pin more than 20 um from their port (<span class="docutils literal">scripts/port_nets.tcl</span>).</p>
<p>The targets follow one placement and the next placement follows the pins, so they are written again only when the
netlist or the floorplan changes, and committed with the name of the run they came from. The pins change the parent's view
but not its budgets: the abstract LEF of each release gives the positions, and the port constraints stay as they are. A pin
that moves toward its register shortens the input path, so input hold at FF (+2.5 ps in runs/051, <span class="docutils literal">rsp_tid[7]</span> into
<span class="docutils literal">u_response_ingress.port_group[12]</span>) can only fall. Each stage's repair
covers port inputs like any other path, and <span class="docutils literal">make <span class="pre">port-slack</span></span> reads port hold at every stage against that stage's
margin. In release 1.1 (runs/055) input hold at FF is +0.8 ps at sign-off (<span class="docutils literal">rsp_tid[4]</span> into
<span class="docutils literal">u_response_ingress.port_context[4]</span>), a pass with little to spare.</p>
</section>
<section id="spare-cells">
<h3>Spare cells</h3>
<p>The block carries 52 groups of spare cells, 676 instances or 1.1% of the 62,518 of runs/051, so that a fix after
tape-out needs only metal and vias. Most late fixes add or invert a term in a cone of logic or move a condition by a
cycle. Inverters, NAND2 and NOR2 build any such term, AOI22, OAI22 and an AO22 used as a mux do it in one level on a
tight path (ASAP7 has no MUX2 cell), two buffers drive the longer nets of a fix, and a scan flop adds the cycle. Each
group holds one SDFHx1, TIELOx1, BUFx2, BUFx4, AOI22x1, OAI22x1 and AO22x1 and two each of INVx2, NAND2x1 and NOR2x1,
in one row 5.45 um long. The groups sit on a 22 um by 23.76 um grid outside the macros and their halos, which puts half
the cells within 12 um of one and the farthest, in the context store's channels, 95 um away. Every input is tied low by
the group's own tie cell and every output is open. The gates and the tie are fixed and <span class="docutils literal">dont_touch</span>, and the flop is
fixed but not <span class="docutils literal">dont_touch</span>, because the tree builder stops on such a flop (ODB-0370); its clock is tied low, so it is
no sink of the tree and no member of a scan chain. They are LVT like the flops: faster than the RVT of most of the logic (36,276 of
the 45,381 logic cells of runs/051's final database, 80%, leaving out flops, clock gates, clock and hold cells),
outside the SLVT share, and a metal fix cannot change a flavour later. <span class="docutils literal">flow/spares.tcl</span> places the groups before
global placement, and the flops are added after the chains are stitched. Doc/flow.rst, Spare cells, says how a fix takes
one.</p>
</section>
<section id="power-grid-and-routing">
<h3>Power grid and routing</h3>
<p>The grid has M1 and M2 rails, M5 and M6 straps that also reach the macros' M4 pins, and an M7 to M9 mesh. M8 and M9 carry the
block's supply pins (<span class="docutils literal">VDD</span>, <span class="docutils literal">VSS</span>). The static IR drop limit is 3% per rail, with 2.5 mW assumed for each 256x64 and
128x64 macro and 4 mW for each 64x256 macro, 63 mW for the 24 macros. Signals route on M1 to M7 only.</p>
</section>
<section id="clock-tree">
<h3>Clock tree</h3>
<p>The specification limits the insertion delay of <span class="docutils literal">clk</span> to 350 ps and its skew to 80 ps, over every register and the 32
macro clock pins, at SS and FF. We aim at 320 ps and 60 ps, which leaves 30 ps and 20 ps for routing and extraction.</p>
<p>The stock tree missed both (421 ps and 97 ps after the tree, 472 ps and 156 ps extracted, runs/041, 044 and 045), for four
reasons: the clock port drove a long wire, each of the 31 clock gates had a tree of its own 100 to 180 ps deep below it, the
last H-tree level drove up to 20 leaves, and the clock was routed on M2 to M4 at about 50 ohm/um. The tree is therefore built
in this order:</p>
<ol class="arabic simple">
<li><p><span class="docutils literal">clk</span> enters in the middle of the north edge, 83 um of wire from the middle of the core. A BUFx24 root sits at the pin and is
locked there, so the port's driver (BUFx4 in the specification's port limits) sees one short wire and one input.</p></li>
<li><p>Every clock gate is cloned once for each local cluster of at most 24 of its registers, and each clone is placed in the
middle of its cluster. A cluster of two or more registers that spreads over more than 20 um is halved again, because a
cluster stretched along a macro channel (up to 70 um in runs/047) missed the clock pin slew. Up to release 1.1 only
clusters of four or more were halved, and a clone of <span class="docutils literal">u_context_store.output_gate</span> with three registers over 86 um
set the worst clock pin slew of runs/055 (60.9 ps at TT on the tree database, 59.5 ps at sign-off). A clone has the gate's
clock, enable and test enable (<span class="docutils literal">scan_en</span>), so it gates exactly as the gate did. The 31 gates become 562 on the
placement of runs/048.</p></li>
<li><p>The clones' test enables are fed through BUFx4 buffers, one for each group of at most 8 clones of a gate, because a
single placement buffer otherwise drives the SE pins of up to 69 clones.</p></li>
<li><p>The free registers of <span class="docutils literal">clk</span> are grouped the same way, each cluster behind its own buffer (219 clusters). Every
register now sits exactly one cell below the tree.</p></li>
<li><p>Gates and drivers are sized by their cluster: ICGx2 or BUFx6f up to 8 registers, ICGx3 or BUFx8 up to 16, ICGx4 or
BUFx10 above, and one size up for each 20 um of extent (a few small clusters are still spread out).</p></li>
<li><p>The tree builder builds from the root to the cluster drivers and macro buffers only, with leaves of at most 10
drivers within 30 um.</p></li>
<li><p>The builder wires each last branch point of its H-tree to its leaf buffers as one net. In runs/051 these nets ran to 7
to 16 leaves over up to 156 um, and a far leaf arrived 35 ps after a near one, with an input slew of up to 150 ps at
SS. Each such net therefore drives a buffer for every group of up to four of its leaves, placed in the middle of the
group, so that every leaf is equally deep and has a short wire (<span class="docutils literal">flow/clock_leaves.tcl</span>).</p></li>
<li><p>Each macro clock pin gets a BUF cell beside it before the tree is built, and the builder clusters it into its leaves
with the drivers around it. Hung on the leaf nets after the tree was built (runs/051), ten of these buffers shared
one leaf, which became the slowest of the tree and clocked its macros last.</p></li>
<li><p>Before timing repair, each cluster driver and macro buffer is resized one step at a time (ICGx2 to ICGx5, BUFx6f to
BUFx16f) toward the mean arrival of all clusters at SS, and the sizes of the narrowest round are kept. The macro
buffers aim 10 ps before the mean, so that the macros are clocked no later than the registers that feed them. No
driver goes below the size of step 5, and an early driver at that size moves one flavour slower instead.</p></li>
</ol>
<p>The tree stage aims at a clock pin slew of 48 ps at TT on its database, with wires estimated from placement, and the
global route at 50 ps on its routes. A session of its own reads each at that corner alone (<span class="docutils literal">flow/clock_slew.tcl</span>): it
names the worst pins with their drivers, warns over the aim and fails the stage over 54 ps on the tree and 56 ps on the
global route. Routing and extraction moved the worst pin of runs/055 by up to 5.3 ps (60.9 ps on the tree database,
55.6 ps on the global route and 59.5 ps at sign-off), so the tree's aim leaves 6 ps to the 54 ps that the final
database is held to, and 12 ps to sign-off's limit. The estimate puts every clock net on M5, so it reads the leaf nets
of the clock gates, which route on M2 to M4, about 12 ps low, and the repair on the routed database holds the clock pins
to 63 ps at SS on the extraction (54 ps times 1.17, the lowest ratio of SS to TT slew at runs/055's worst pins). Splitting the small clusters adds clones but leaves the levels of
the tree as they are. Insertion must stay under the 350 ps limit and skew under the 60 ps aim at SS extracted; the
macros and their buffers are not touched.</p>
<p>Every cell of the tree is SLVT, which takes about 13% off insertion against LVT. The trunk routes on M5 to M7, where the
estimate (M5, 19 ohm/um) and extraction agree, and the root nets get the tree builder's double spacing. The global router
keeps that layer range only for clock nets that drive no register, so the leaf nets from the gates and drivers go on M2
and M3, and the 20 um cluster span keeps them short. <span class="docutils literal">ring_clk</span> (413 registers, 250 MHz) gets a plain tree of its own.</p>
<p>The budget at SS is read off the tree of runs/046 before routing, on the paths to its latest and earliest register
(arrival at each cell's output, wires estimated on M5):</p>
<table>
<thead>
<tr><th class="head"><p>stage</p></th>
<th class="head"><p>cell</p></th>
<th class="head"><p>latest (ps)</p></th>
<th class="head"><p>earliest (ps)</p></th>
</tr>
</thead>
<tbody>
<tr><td><p>port to root output</p></td>
<td><p>BUFx24</p></td>
<td><p>42.2</p></td>
<td><p>42.2</p></td>
</tr>
<tr><td><p>root to the middle of the core (83 um)</p></td>
<td><p>BUFx16f</p></td>
<td><p>83.6</p></td>
<td><p>83.6</p></td>
</tr>
<tr><td><p>H-tree, three levels</p></td>
<td><p>BUFx16f</p></td>
<td><p>172.3</p></td>
<td><p>175.5</p></td>
</tr>
<tr><td><p>leaf (at most 10 drivers)</p></td>
<td><p>BUFx16f</p></td>
<td><p>233.7</p></td>
<td><p>209.5</p></td>
</tr>
<tr><td><p>cluster driver</p></td>
<td><p>ICGx5, BUFx6f</p></td>
<td><p>279.1</p></td>
<td><p>241.2</p></td>
</tr>
<tr><td><p>register clock pin</p></td>
<td></td>
<td><p>310.7</p></td>
<td><p>241.4</p></td>
</tr>
</tbody>
</table>
<p>The latest register sits 32 ps of wire from its gate, at the far end of a cluster stretched along a macro channel, and its
leaf drives 11 loads. Free registers, gated registers and macros are meant to arrive together. The same tree has its
cluster means at 257 to 288 ps and the macro clock pins at 254 to 291 ps, and gives 311 ps and 69 ps of skew at SS, and
229 ps and 66 ps at FF (<span class="docutils literal">scripts/check_clock_tree.tcl</span>, runs/046). The skew aim of 60 ps is missed by 9 ps before
routing, which leaves 11 ps to the limit. The tree of runs/048 gives 304.3 ps and 72.9 ps at SS before routing, and 303.1 ps and 78.7 ps extracted on its final
database. The release run, runs/051, repeats the tree stage exactly and gives 303.2 ps and 78.6 ps at SS and 207.5 ps
and 64.8 ps at FF extracted.</p>
<p>Steps 7 to 9 were built as an experiment on the placement of runs/051, at 4 threads, and stopped at the global route,
so it is not a committed run. On its tree database it gives 293.2 ps and 37.6 ps of skew at SS and 203.5 ps and 33.6 ps
at FF, so the skew aim of 60 ps is met before routing with 22 ps left for routing and extraction. The clean run of
release 1.1 (runs/055), with the pins and spare cells as well, gives 294.6 ps and 51.8 ps at SS on its tree database
and 283.2 ps and 56.9 ps at SS, 190.5 ps and 44.8 ps at FF extracted, so the aim is met on the extracted layout, with
5.1 ps added by routing and extraction at SS.</p>
<table>
<thead>
<tr><th class="head"><p>figure (tree database, wires estimated)</p></th>
<th class="head"><p>runs/051</p></th>
<th class="head"><p>experiment</p></th>
<th class="head"><p>runs/055</p></th>
</tr>
</thead>
<tbody>
<tr><td><p>insertion, skew at SS</p></td>
<td><p>304.3 ps, 72.9 ps</p></td>
<td><p>293.2 ps, 37.6 ps</p></td>
<td><p>294.6 ps, 51.8 ps</p></td>
</tr>
<tr><td><p>insertion, skew at FF</p></td>
<td><p>218.5 ps, 60.9 ps</p></td>
<td><p>203.5 ps, 33.6 ps</p></td>
<td><p>204.7 ps, 40.4 ps</p></td>
</tr>
<tr><td><p>clock pin slew at TT</p></td>
<td><p>54.2 ps</p></td>
<td><p>54.2 ps</p></td>
<td><p>60.9 ps</p></td>
</tr>
<tr><td><p>spread of the leaf outputs at SS</p></td>
<td><p>50.0 ps</p></td>
<td><p>28.0 ps</p></td>
<td><ul class="simple">
<li></li>
</ul>
</td>
</tr>
<tr><td><p>macros clocked after their feeders' mean</p></td>
<td><p>21 of 24, 38.8 ps</p></td>
<td><p>13 of 24, 13.6 ps</p></td>
<td><p>17 of 24, 15.2 ps</p></td>
</tr>
<tr><td><p>hold cells in the tree and global route databases</p></td>
<td><p>3,623 and 4,264</p></td>
<td><p>3,013 and 3,045</p></td>
<td><p>3,113 and 3,146</p></td>
</tr>
<tr><td><p>worst setup, hold after the tree</p></td>
<td><p>+19.2 ps, +7.8 ps</p></td>
<td><p>+20.1 ps, +5.3 ps</p></td>
<td><p>+18.4 ps, +4.5 ps</p></td>
</tr>
<tr><td><p>worst setup, hold after the global route</p></td>
<td><p>+10.6 ps, +4.9 ps</p></td>
<td><p>+11.2 ps, -10.8 ps</p></td>
<td><p>+10.5 ps, +5.1 ps</p></td>
</tr>
</tbody>
</table>
<p>A dash is a figure that was not read on that run; runs/055's clock pin slew on its tree database was read afterwards on a
repeat of its tree stage (the same database hash). At sign-off, runs/055 reads a clock pin slew of 59.5 ps at TT,
against 47.1 ps in runs/051 and the limit of 60.</p>
<p>The hold cells are counted in each database (instances named <span class="docutils literal">hold</span> and a number). The repair's own message
(<span class="docutils literal"><span class="pre">RSZ-0032</span></span>) gave 444 for the tree stage of runs/051, whose database holds 3,623 of them. The one hold miss after the
global route of the experiment is a shift hop between two clones of one gate, into
<span class="docutils literal">u_response_ingress.item_verify.data_term.partial[69]</span>, which that stage's repair left (<span class="docutils literal"><span class="pre">RSZ-0064</span></span>) and the repair
on the routed database takes up.</p>
<p>The picture below shows the tree of runs/048 and runs/051, which are the same, after the tree stage (<span class="docutils literal">4_cts.odb</span>). Each register clock pin is a small
square and each macro clock pin a framed square, coloured by its arrival of <span class="docutils literal">clk</span> at SS with the wires estimated from
placement, as <span class="docutils literal">scripts/check_clock_tree.tcl</span> times them. Tree cells and ports are black. A clock net is drawn as
straight lines from its driver to its loads, dark where the load is another tree cell and light where it is a sink, so
the lines show the topology of the tree and not its routes. Registers of <span class="docutils literal">ring_clk</span> are grey. The legend gives the
arrival bins, the number of sinks and their spread. <span class="docutils literal">make pictures</span> draws it with <span class="docutils literal">scripts/clock_tree_shapes.tcl</span>
and <span class="docutils literal">scripts/clock_tree_image.py</span>.</p>
<figure>
<img alt="clock_tree.png" src="clock_tree.png" style="width: 100%;" />
<figcaption>
<p>Arrival of <span class="docutils literal">clk</span> at SS at every register and macro clock pin, runs/048 after the tree stage</p>
</figcaption>
</figure>
</section>
<section id="stage-timing">
<h3>Stage timing</h3>
<p>The tightest stages start at a macro. For the context read (RSP1 to RSP2) the budget at SS is as follows.</p>
<table>
<thead>
<tr><th class="head"><p>item</p></th>
<th class="head"><p>ps</p></th>
<th class="head"><p>note</p></th>
</tr>
</thead>
<tbody>
<tr><td><p>period</p></td>
<td><p>941</p></td>
<td></td>
</tr>
<tr><td><p>setup uncertainty</p></td>
<td><p>-28</p></td>
<td></td>
</tr>
<tr><td><p>macro clock to output, 218 ps with the 10% derate</p></td>
<td><p>-240</p></td>
<td><p>estimate</p></td>
</tr>
<tr><td><p>skew (aim)</p></td>
<td><p>-60</p></td>
<td></td>
</tr>
<tr><td><p>flop setup</p></td>
<td><p>-25</p></td>
<td></td>
</tr>
<tr><td><p>left for the bank mux, wire and the 5% derate</p></td>
<td><p>588</p></td>
<td><p>estimate</p></td>
</tr>
</tbody>
</table>
<p>Paths that start at a macro are kept to about 12 levels of logic, which leaves about half of this for wire and repair. A path
into a macro has 941 - 28 - 60 - 50 (flop clock to output) - 50 (macro setup, estimate) = 753 ps, and a path between flops
about 780 ps, for about 25 levels. Every 512-bit fanout (CRC-32C, fingerprint compares, buffer macros) starts from a register.</p>
</section>
<section id="port-budgets-in-the-stage-sessions">
<h3>Port budgets in the stage sessions</h3>
<p>The port budgets count from the register nearest the mean clock arrival, which the constraints pick when they are read.
Sign-off reads them after its extraction. Up to release 1.1 every stage session read them before its wires, so it picked
on a clock without wire delay, and its port paths counted from another register: runs/055's repair stage read +3.0 ps
of hold where sign-off read +0.8 ps at FF, into <span class="docutils literal">u_response_ingress.port_context[4]</span>. Every stage session that times
or repairs the block (tree, global route, <span class="docutils literal">eco</span>, final) therefore reads its wires first and the constraints after
them (<span class="docutils literal">flow/load_wires.tcl</span>): the extraction on the routed database, and elsewhere the stage's own estimate, written
as SPEF in the session before, because the timer crashes when the constraints are read once an estimate has built its
timing graph. On the tree that SPEF is written after the tree is built and balanced, so it holds every net of the tree;
the cells that the repair adds after it (planned buffers, hold cells) are estimated from placement as before. A net
that the SPEF misses stops the stage. The sessions load the slow and fast corners together and sign-off one corner at a
time, so their pick can still differ by a register, and each repair stage ends by reading its port hold at each corner
against its own hold margin. <span class="docutils literal">make <span class="pre">port-slack</span></span> reads the tree and global route databases as their stages wrote
them, and the final database one corner a session, as sign-off does.</p>
</section>
<section id="planned-fanout-and-driver-sizes">
<h3>Planned fanout and driver sizes</h3>
<p>The placement stage buffers a net for slew and capacitance only. In runs/055 the worst setup path, <span class="docutils literal">hreq_valid</span> into
<span class="docutils literal">u_intake.hash_chunk[59]</span> (+7.2 ps at SS), ran through two such buffers with 70 and 47 loads (158 ps of slew at SS on
the tree database), and the estimate understated their wires. Before its repair, the tree stage therefore gives every
net of more than 40 loads whose driver is within 30 ps of the worst setup slack at SS a planned tree: its loads split by
location into groups of at most 16, each behind a BUFx4f placed in the middle of its group; the repair then sizes the
buffers. Ports are not touched, since the tree starts behind the port's own buffer, and the nets fed from
<span class="docutils literal">scan_en</span>, <span class="docutils literal">test_mode</span>, <span class="docutils literal">rst_n</span> and <span class="docutils literal">ring_rst_n</span> through buffers and inverters are left out by name. A faster
input path is also a faster hold path, so the tree stage's hold repair and its port hold report cover the loads of
<span class="docutils literal">hreq_valid</span>. On runs/055's tree database that treats four nets (the two of <span class="docutils literal">hreq_valid</span>, a
third behind it and an OR2 with 48 loads), with 14 buffers.</p>
<p>Drivers of long nets are sized before routing. On a weakly driven net the wire is most of the stage's delay, so an error
of the estimate in its capacitance passes almost whole into the path: runs/055's correlation misses ran through nets
that the global route read 13 to 34% heavier than extraction, behind drivers with 140 to 280 ps of slew. Before its
repair, the tree stage takes every driver within 60 ps of the worst setup slack at SS (about the 200 worst paths) whose
output slew at SS is over 100 ps to the next larger cell of the same function and flavour, for up to three rounds. A
driver already at its largest cell (a scan flop has one size) gets a BUFx4f beside it for all its loads instead. On
runs/055's tree database, before its repair, the sizing took 43 drivers up; 33 were at their largest. It keeps the flavour, so the SLVT share does
not move, and the cells grow by a few square micrometres each against the outline's free area.</p>
</section>
</section>
<section id="flow">
<h2>Flow</h2>
<p>The flow is OpenROAD-flow-scripts with our own Tcl hooks. A set-up script builds a run-time copy of the ASAP7 platform from
the installed kit, which only removes cells or tightens limits, so the kit's decks apply unchanged. It sets the don't-use
list, the clock-tree cells, the tie and filler lists and the Vt limit (LVT is the main flavour, SLVT at most 28% of
instances).</p>
<table>
<thead>
<tr><th class="head"><p>stage</p></th>
<th class="head"><p>work</p></th>
</tr>
</thead>
<tbody>
<tr><td><p>synthesis</p></td>
<td><p>flat synthesis at the slow corner and the real clock</p></td>
</tr>
<tr><td><p>floorplan</p></td>
<td><p>outline, macro placement, pin placement, power grid</p></td>
</tr>
<tr><td><p>placement</p></td>
<td><p>scan flop swap and stitching into 16 chains after global placement</p></td>
</tr>
<tr><td><p>clock tree</p></td>
<td><p>gate clones, cluster drivers, the tree above them, balance, repair</p></td>
</tr>
<tr><td><p>routing</p></td>
<td><p>repair after global routing, detailed routing, fill</p></td>
</tr>
<tr><td><p>repair</p></td>
<td><p>repair with extracted parasitics on the routed database</p></td>
</tr>
<tr><td><p>finishing</p></td>
<td><p>final report and GDS</p></td>
</tr>
</tbody>
</table>
<p>Per-layer R and C for M1 to M7, and via resistance, are fitted to the extraction of this block. On the final database the
estimated wire capacitance of each layer must be within 5% of extraction, and the estimated delay of the 200 worst setup
paths within 5%. Post-route WNS before extraction must be within 25 ps of the sign-off WNS.</p>
<section id="margins">
<h3>Margins</h3>
<p>Each stage repairs to its own setup and hold margin, set in <span class="docutils literal">flow/config.mk</span> with the same reason. A figure that the flow
has not set yet says so.</p>
<table>
<colgroup>
<col style="width: 16.0%" />
<col style="width: 12.0%" />
<col style="width: 12.0%" />
<col style="width: 60.0%" />
</colgroup>
<thead>
<tr><th class="head"><p>stage</p></th>
<th class="head"><p>setup</p></th>
<th class="head"><p>hold</p></th>
<th class="head"><p>reason</p></th>
</tr>
</thead>
<tbody>
<tr><td><p>synthesis</p></td>
<td><p>0 ps</p></td>
<td><p>none</p></td>
<td><p>ABC maps for delay at the real period (941 ps). There are no wires and the clock is ideal, so a margin here would
only grow the logic. Hold is not repaired before the clock tree exists.</p></td>
</tr>
<tr><td><p>placement</p></td>
<td><p>0 ps</p></td>
<td><p>none</p></td>
<td><p>Wires are estimated from placement and the clock is still ideal. Setup is repaired to zero slack and no further,
because the tree and the routing change the paths again. Hold is left alone until the tree exists.</p></td>
</tr>
<tr><td><p>clock tree</p></td>
<td><p>20 ps</p></td>
<td><p>10 ps</p></td>
<td><p>The clock is real. Setup keeps 20 ps for what routing adds over the placement estimate (detours and vias). Hold is
repaired at both corners, where the macro inputs need the most padding, and keeps 10 ps because routed clock wires
move the leaf arrivals by a few picoseconds.</p></td>
</tr>
<tr><td><p>global route</p></td>
<td><p>10 ps</p></td>
<td><p>5 ps</p></td>
<td><p>Wires follow the global route, and only the difference between the estimated RC and extraction is left. Hold keeps
5 ps because detailed routing moves wires before the repair on the routed database.</p></td>
</tr>
<tr><td><p>detailed route</p></td>
<td><p>none</p></td>
<td><p>none</p></td>
<td><p>The router does not repair.</p></td>
</tr>
<tr><td><p>repair on the routed database (<span class="docutils literal">flow/eco.tcl</span>)</p></td>
<td><p>5 ps</p></td>
<td><p>3 ps</p></td>
<td><p>Timed with extracted parasitics at both corners. Setup keeps 5 ps because sign-off extracts again on its own.
Hold keeps 3 ps because the nets that the repair routes again move a little. Only new and resized cells move,
no buffer is removed, and only the nets whose pins changed are routed again.</p></td>
</tr>
</tbody>
</table>
</section>
</section>
</main>
</body>
</html>
